// ----------------------------------------------------------------------------
// tb_top.sv: top-level testbench with APB, stream and reset models
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_top;

  import hge_model_pkg::*;

  // ==========================================================================
  // Clocks and run options
  // ==========================================================================

  localparam real RESET_NS    = 40.0;
  localparam int  APB_LIMIT   = 32;
  localparam int  TILE_BUDGET = 8454;
  localparam real DRIVE_NS    = 1.0;

  localparam logic [15:0] CTRL        = 16'hF000;
  localparam logic [15:0] STATUS      = 16'hF004;
  localparam logic [15:0] TILES_IN    = 16'hF008;
  localparam logic [15:0] TILES_OUT   = 16'hF00C;
  localparam logic [15:0] ERROR_CLEAR = 16'hF010;
  localparam logic [15:0] TABLE_BASE  = 16'h8000;

  real    period_ns;
  real    pclk_ns;
  string  test_name;
  int     seed;

  logic   clk;
  logic   pclk;
  logic   rst_n;
  logic   presetn;

  initial begin
    period_ns = 0.714;
    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // +pclk_ns=9.996 locks pclk to 14 clk periods, so that a test can place a
  // record at a fixed clk cycle of an APB access
  initial begin
    pclk_ns = 10.0;
    void'($value$plusargs("pclk_ns=%f", pclk_ns));
    pclk = 1'b0;
    #3.1;
    forever begin
      #(pclk_ns / 2.0);
      pclk = ~pclk;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;
  logic [15:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // scan_out is not judged. After stitching it carries the last flop of
  // each chain, which toggles in functional mode.
  logic [35:0] scan_out;

  hge_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (36'h0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Shared state
  // ==========================================================================

  kernel_t      kernel_rows;
  table_t       tf_table;
  tile_t        model_tile;
  crop_t        model_crop;

  int unsigned  cycle;
  int unsigned  pcycle;
  logic [31:0]  random_state;
  int           errors;
  int           watchdog_cycles;

  logic [63:0]  source_queue [$];
  bit           source_enable;
  int           source_gap;
  int           source_limit;
  int           records_accepted;
  realtime      eot_times [$];
  realtime      tlast_times [$];

  logic [31:0]  expected_beats [$];
  int           sink_period;
  int           sink_burst;
  int           beats_received;
  int           beat_index;
  int           tiles_received;
  int           tlast_cycles [$];
  bit           offered_last;
  logic [32:0]  offered_beat;

  int           reset_edges;
  bit           run_low;
  real          reset_ns;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0t clk %0d pclk %0d: %s", $time, cycle, pcycle, text);
    end
  endfunction

  initial begin
    cycle            = 0;
    pcycle           = 0;
    errors           = 0;
    watchdog_cycles  = 100000;
    random_state     = 32'h2545f491;
    rst_n            = 1'b0;
    presetn          = 1'b0;
    s_axis_tdata     = '0;
    s_axis_tvalid    = 1'b0;
    m_axis_tready    = 1'b0;
    apb_paddr        = '0;
    apb_psel         = 1'b0;
    apb_penable      = 1'b0;
    apb_pwrite       = 1'b0;
    apb_pwdata       = '0;
    source_enable    = 1'b0;
    source_gap       = 0;
    source_limit     = -1;
    records_accepted = 0;
    sink_period      = 5;
    sink_burst       = 0;
    beats_received   = 0;
    beat_index       = 0;
    tiles_received   = 0;
    offered_last     = 1'b0;
    offered_beat     = '0;
    reset_edges      = 0;
    run_low          = 1'b1;
    quiet_cycles     = 0;
    reset_ns         = RESET_NS;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (int'(cycle) >= watchdog_cycles + 160000) begin
      $display("ERROR: watchdog at clk %0d, %0d beats received, %0d expected left, %0d records queued",
               cycle, beats_received, expected_beats.size(), source_queue.size());
      $display("BENCH FAIL");
      $fatal(1, "watchdog");
    end
  end

  always @(posedge pclk) begin
    pcycle <= pcycle + 1;
  end

  // ==========================================================================
  // Reset window on the streams
  // ==========================================================================

  // From the fourth clk edge after rst_n falls neither stream may move a
  // beat, and the ports stay closed until the design has restarted.
  always @(posedge clk) begin
    if (!rst_n) begin
      run_low     = 1'b1;
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 4) begin
        if (s_axis_tready !== 1'b0) begin
          fail($sformatf("s_axis_tready %b at clk edge %0d of the reset", s_axis_tready, reset_edges + 1));
        end
        if (m_axis_tvalid !== 1'b0) begin
          fail($sformatf("m_axis_tvalid %b at clk edge %0d of the reset", m_axis_tvalid, reset_edges + 1));
        end
      end
    end else begin
      reset_edges <= 0;
      if (presetn === 1'b1 && $isunknown({apb_pready, apb_pslverr})) begin
        fail("unknown APB response after reset");
      end
      if ($isunknown({s_axis_tready, m_axis_tvalid})) begin
        fail("unknown stream handshake after reset");
      end
      if (run_low && s_axis_tready === 1'b1) begin
        fail("s_axis_tready high while CTRL.RUN is 0");
      end
    end
  end

  // ==========================================================================
  // Point source
  // ==========================================================================

  always @(posedge clk) begin
    bit taken;
    taken = (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1);
    if (taken) begin
      void'(source_queue.pop_front());
      records_accepted++;
      if (s_axis_tdata[28] === 1'b1) begin
        eot_times.push_back($realtime);
      end
    end

    // a record once offered stays until it is taken, unless the source is
    // withdrawn with the design's reset
    if (!source_enable) begin
      s_axis_tvalid <= 1'b0;
    end else if (s_axis_tvalid !== 1'b1 || taken) begin
      if (source_queue.size() > 0 && (source_limit < 0 || records_accepted < source_limit)
          && (source_gap == 0 || random_range(0, 99) >= source_gap)) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata  <= source_queue[0];
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Phase sink
  // ==========================================================================

  always @(posedge clk) begin
    bit ready;

    // Beats count only out of reset. One taken in the first edges of a
    // reset belongs to a tile that the reset abandons, and at power-up the
    // port is unknown until the reset has acted.
    if (rst_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      check_beat();
    end

    // an offered beat stays unchanged until it is taken
    if (rst_n === 1'b1 && reset_edges == 0) begin
      if (offered_last && m_axis_tvalid !== 1'b1) begin
        fail("m_axis_tvalid dropped before the beat was taken");
      end
      if (offered_last && m_axis_tvalid === 1'b1 && {m_axis_tlast, m_axis_tdata} !== offered_beat) begin
        fail("m_axis beat changed while it waited");
      end
    end
    offered_last <= (m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1 && rst_n === 1'b1);
    offered_beat <= {m_axis_tlast, m_axis_tdata};

    if (sink_burst > 0) begin
      ready = (cycle % (5 * sink_burst)) < sink_burst;
    end else begin
      ready = (cycle % sink_period) == 0;
    end
    m_axis_tready <= ready;
  end

  // a tile that has begun to leave must not stall
  int quiet_cycles;

  always @(posedge clk) begin
    if (rst_n !== 1'b1 || beat_index % TILE_BEATS == 0 || (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)) begin
      quiet_cycles <= 0;
    end else begin
      quiet_cycles <= quiet_cycles + 1;
      if (quiet_cycles == 3000) begin
        fail($sformatf("tile %0d stalled after beat %0d", beat_index / TILE_BEATS, beat_index % TILE_BEATS));
        $display("BENCH FAIL");
        $fatal(1, "stalled");
      end
    end
  end

  task automatic check_beat();
    int position;
    position = beat_index % TILE_BEATS;
    if (expected_beats.size() == 0) begin
      fail($sformatf("unexpected beat %h", m_axis_tdata));
    end else begin
      logic [31:0] want;
      want = expected_beats.pop_front();
      if (m_axis_tdata !== want) begin
        fail($sformatf("tile %0d row %0d beat %0d: got %h, model %h", beat_index / TILE_BEATS,
                       CROP_FIRST + position / 12, position % 12, m_axis_tdata, want));
      end
    end
    if (m_axis_tlast !== (position == TILE_BEATS - 1)) begin
      fail($sformatf("m_axis_tlast %b on beat %0d of a tile", m_axis_tlast, position));
    end
    if (position == TILE_BEATS - 1) begin
      tiles_received++;
      tlast_cycles.push_back(int'(cycle));
      tlast_times.push_back($realtime);
    end
    beat_index++;
    beats_received++;
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Read data is loaded only in the edge that raises pready, so while the
  // APB side is out of reset prdata keeps its value through the wait states
  // and between transfers. The APB side enters reset up to 4 pclk edges
  // after presetn falls, which the quiet count covers.
  int          presetn_quiet = 0;
  logic [31:0] last_prdata;

  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      presetn_quiet <= 0;
    end else if (presetn_quiet < 8) begin
      presetn_quiet <= presetn_quiet + 1;
    end
    if (presetn_quiet >= 8 && !$isunknown(last_prdata) && apb_prdata !== last_prdata && apb_pready !== 1'b1) begin
      fail($sformatf("prdata changed from %h to %h with pready low, though it is loaded only with pready",
                     last_prdata, apb_prdata));
    end
    last_prdata <= apb_prdata;
  end

  typedef struct {
    bit          done;
    bit          postponed;
    bit          slverr;
    logic [31:0] rdata;
    int          setup_edge;
    int          ready_edge;
    realtime     setup_time;
  } apb_result_t;

  // Inputs change 1 ns after the pclk edge, as from a register, so that no
  // simulator lets the design see them at the edge that launched them.
  //
  // The master is reset by presetn like the rest of the APB bus. It starts
  // no transfer at an edge at which it sees presetn low, and it drops the
  // transfer at the first edge at which it does.
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input int limit, output apb_result_t result);
    int access_cycles;
    result.done       = 1'b0;
    result.slverr     = 1'b0;
    result.rdata      = '0;
    result.ready_edge = -1;
    result.postponed  = 1'b0;

    @(posedge pclk);
    while (presetn !== 1'b1) begin
      result.postponed = 1'b1;
      @(posedge pclk);
    end
    result.setup_edge = int'(pcycle);
    result.setup_time = $realtime;
    if (write && address == CTRL && data[0] == 1'b1) begin
      run_low = 1'b0;
    end
    #(DRIVE_NS);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_paddr   <= address;
    apb_pwrite  <= write;
    apb_pwdata  <= data;

    @(posedge pclk);
    if (presetn !== 1'b1) begin
      #(DRIVE_NS);
      apb_psel <= 1'b0;
      return;
    end
    #(DRIVE_NS);
    apb_penable <= 1'b1;
    access_cycles = 0;
    forever begin
      @(posedge pclk);
      access_cycles++;
      if (presetn !== 1'b1) begin
        break;
      end
      if (apb_pready === 1'b1) begin
        result.done       = 1'b1;
        result.slverr     = apb_pslverr;
        result.rdata      = apb_prdata;
        result.ready_edge = int'(pcycle);
        if ($isunknown(apb_pslverr) || (!write && !apb_pslverr && $isunknown(apb_prdata))) begin
          fail($sformatf("unknown APB response at %h", address));
        end
        if ((write || apb_pslverr) && apb_prdata !== 32'h0) begin
          fail($sformatf("prdata %h on a write or error response at %h", apb_prdata, address));
        end
        if (write && address == CTRL && data[0] == 1'b0 && apb_pslverr === 1'b0) begin
          run_low = 1'b1;
        end
        break;
      end
      if (access_cycles >= limit) begin
        break;
      end
    end
    #(DRIVE_NS);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    apb_result_t result;
    apb_access(1'b1, address, data, APB_LIMIT, result);
    if (!result.done) begin
      fail($sformatf("APB write %h: no pready in %0d access cycles", address, APB_LIMIT));
    end else if (result.slverr) begin
      fail($sformatf("APB write %h: pslverr", address));
    end
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    apb_result_t result;
    apb_access(1'b0, address, 32'h0, APB_LIMIT, result);
    data = result.rdata;
    if (!result.done) begin
      fail($sformatf("APB read %h: no pready in %0d access cycles", address, APB_LIMIT));
    end else if (result.slverr) begin
      fail($sformatf("APB read %h: pslverr", address));
    end
  endtask

  task automatic apb_expect_error(input bit write, input logic [15:0] address, input logic [31:0] data);
    apb_result_t result;
    apb_access(write, address, data, APB_LIMIT, result);
    if (!result.done) begin
      fail($sformatf("APB %s %h: no pready", write ? "write" : "read", address));
    end else if (!result.slverr) begin
      fail($sformatf("APB %s %h: OKAY where pslverr is due", write ? "write" : "read", address));
    end
  endtask

  task automatic apb_check(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] want,
                           input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== want) begin
      fail($sformatf("%s: read %h from %h, expected %h under mask %h", what, data, address, want, mask));
    end
  endtask

  function automatic logic [15:0] kernel_address(input int row, input int word);
    return 16'((row * 8 + word) * 4);
  endfunction

  task automatic write_kernel_word(input int row, input int word, input logic [31:0] data);
    apb_write(kernel_address(row, word), data);
    set_kernel_word(kernel_rows, row, word, data);
  endtask

  task automatic load_bin(input int bin, input int low, input int high);
    for (int r = bin * 16; r < bin * 16 + 16; r++) begin
      for (int w = 0; w < 8; w++) begin
        write_kernel_word(r, w, {8'(random_range(low, high)), 8'(random_range(low, high)),
                                 8'(random_range(low, high)), 8'(random_range(low, high))});
      end
    end
  endtask

  function automatic logic [31:0] phase_factor(input real phase, input real gain);
    int re;
    int im;
    re = int'($floor(gain * 16384.0 * $cos(phase) + 0.5));
    im = int'($floor(gain * 16384.0 * $sin(phase) + 0.5));
    return {16'(im), 16'(re)};
  endfunction

  task automatic load_table();
    for (int n = 0; n < TABLE_WORDS; n++) begin
      tf_table[n] = phase_factor(6.2831853 * real'(random_word() % 1024) / 1024.0,
                                 0.5 + real'(random_word() % 1000) / 1000.0);
      apb_write(TABLE_BASE + 16'(4 * n), tf_table[n]);
    end
  endtask

  // ==========================================================================
  // Tiles
  // ==========================================================================

  function automatic logic [63:0] make_record(input int tile_x, input int tile_y, input int bin,
                                              input int amp, input bit eot);
    return {35'h0, eot, 8'(amp), 6'(bin), 7'(tile_y + 16), 7'(tile_x + 16)};
  endfunction

  // Queues a tile on the source and its 576 beats on the sink.
  task automatic add_tile(input logic [63:0] records [$]);
    clear_tile(model_tile);
    for (int n = 0; n < records.size(); n++) begin
      records[n][28] = (n == records.size() - 1);
      splat_point(model_tile, kernel_rows, records[n][28:0]);
      source_queue.push_back(records[n]);
    end
    run_pass(model_tile, tf_table, model_crop);
    for (int b = 0; b < TILE_BEATS; b++) begin
      expected_beats.push_back(out_beat(model_crop, b));
    end
  endtask

  task automatic add_random_tile(input int points, input int bin_list [$]);
    logic [63:0] records [$];
    for (int n = 0; n < points; n++) begin
      records.push_back(make_record(random_range(-16, 79), random_range(-16, 79),
                                    bin_list[random_range(0, bin_list.size() - 1)], random_range(0, 255), 1'b0));
    end
    add_tile(records);
  endtask

  task automatic wait_tiles(input int tiles);
    while (tiles_received < tiles) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int tries = 0; tries < 400; tries++) begin
      apb_read(STATUS, status);
      if (status[0] === 1'b1) begin
        return;
      end
    end
    fail("STATUS.IDLE never returned");
  endtask

  // ==========================================================================
  // Counters read while they count
  // ==========================================================================

  // A counter read returns a value that the counter held during the access,
  // so at least the events up to 8 clk cycles before the setup edge and at
  // most those up to the completion edge.
  task automatic check_counter(input bit outgoing, inout logic [31:0] previous);
    apb_result_t result;
    realtime     early_limit;
    realtime     late_limit;
    int          low;
    int          high;
    apb_access(1'b0, outgoing ? TILES_OUT : TILES_IN, 32'h0, APB_LIMIT, result);
    if (!result.done || result.slverr) begin
      fail($sformatf("%s read while counting: done %0d slverr %0d", outgoing ? "TILES_OUT" : "TILES_IN",
                     result.done, result.slverr));
      return;
    end
    early_limit = result.setup_time - 8.0 * period_ns;
    late_limit  = result.setup_time + real'(result.ready_edge - result.setup_edge) * pclk_ns;
    low  = 0;
    high = 0;
    if (outgoing) begin
      foreach (tlast_times[i]) begin
        low  += (tlast_times[i] <= early_limit) ? 1 : 0;
        high += (tlast_times[i] <= late_limit) ? 1 : 0;
      end
    end else begin
      foreach (eot_times[i]) begin
        low  += (eot_times[i] <= early_limit) ? 1 : 0;
        high += (eot_times[i] <= late_limit) ? 1 : 0;
      end
    end
    if (result.rdata < 32'(low) || result.rdata > 32'(high)) begin
      fail($sformatf("%s read %0d, counted %0d to %0d during the access", outgoing ? "TILES_OUT" : "TILES_IN",
                     result.rdata, low, high));
    end
    if (result.rdata < previous) begin
      fail($sformatf("%s went back from %0d to %0d", outgoing ? "TILES_OUT" : "TILES_IN", previous,
                     result.rdata));
    end
    previous = result.rdata;
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================

  // Power-up from the random start state with both resets at their minimum
  // length, then the kernel bin_list that the test uses and the whole
  // transfer table. With power_up set, one reset is held longer than the
  // other, and the port of the domain that is already out of reset is tried.
  string power_up;

  task automatic start(input int bin_list [$]);
    #(RESET_NS - $realtime);
    case (power_up)
      "rst_n_late":   power_up_rst_n_late();
      "presetn_late": power_up_presetn_late();
      default: begin
        rst_n   = 1'b1;
        presetn = 1'b1;
      end
    endcase
    repeat (6) @(posedge pclk);
    apb_check(STATUS, 32'h1F3, 32'h001, "STATUS after reset");
    apb_check(CTRL, 32'h1, 32'h0, "CTRL after reset");
    for (int b = 0; b < bin_list.size(); b++) begin
      load_bin(bin_list[b], -128, 127);
    end
    load_table();
    $display("tables loaded at clk %0d", cycle);
  endtask

  task automatic set_run(input bit run);
    apb_write(CTRL, {31'h0, run});
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  // Mean cycles per tile at m_axis_tlast, leaving out the first round, in
  // which all four partitions fill together.
  task automatic stream_tiles(input int tiles, input int points, input int bin_list [$], output int interval);
    int first;
    first = tiles_received;
    for (int t = 0; t < tiles; t++) begin
      add_random_tile(points, bin_list);
    end
    wait_tiles(first + tiles);
    interval = (tlast_cycles[first + tiles - 1] - tlast_cycles[first + 3]) / (tiles - 4);
  endtask

  // shared with the counter reader, which runs beside the stream
  bit reading;
  bit reader_done;
  int reads;

  task automatic test_workload();
    int          bin_list [$];
    int          interval;
    // bins from three of the four kernel macros
    bin_list = {4, 41, 61};
    start(bin_list);
    set_run(1'b1);
    source_enable = 1'b1;

    // both counters are read throughout the stream
    reading     = 1'b1;
    reader_done = 1'b0;
    reads       = 0;
    fork
      begin
        logic [31:0] seen_in;
        logic [31:0] seen_out;
        seen_in  = '0;
        seen_out = '0;
        while (reading) begin
          check_counter(1'b0, seen_in);
          check_counter(1'b1, seen_out);
          reads++;
        end
        reader_done = 1'b1;
      end
    join_none
    stream_tiles(12, 270, bin_list, interval);
    reading = 1'b0;
    wait (reader_done);
    $display("%0d counter read pairs during the stream", reads);
    $display("FIGURE tile_interval_cycles %0d", interval);
    $display("FIGURE points_per_tile 270");

    set_run(1'b0);
    wait_idle();
    apb_check(TILES_IN, 32'hFFFFFFFF, 32'd12, "TILES_IN");
    apb_check(TILES_OUT, 32'hFFFFFFFF, 32'd12, "TILES_OUT");
  endtask

  // A sink that takes 12 beats in every 60 cycles keeps the interval. One
  // at the modulator's own pace of a beat in 14 cycles slows the engine.
  task automatic test_slow_sink();
    int bin_list [$];
    int interval;
    bin_list = {37, 56};
    start(bin_list);
    set_run(1'b1);
    source_enable = 1'b1;

    sink_burst = 12;
    stream_tiles(8, 270, bin_list, interval);
    $display("FIGURE slow_sink_interval_cycles %0d", interval);
    if (interval > TILE_BUDGET) begin
      fail($sformatf("a sink at one beat in 5 cycles gives %0d cycles a tile, above %0d", interval, TILE_BUDGET));
    end

    sink_burst  = 0;
    sink_period = 14;
    stream_tiles(8, 270, bin_list, interval);
    $display("FIGURE sink14_interval_cycles %0d", interval);
    apb_check(TILES_OUT, 32'hFFFFFFFF, 32'd16, "TILES_OUT");
  endtask

  // ==========================================================================
  // Test: rst_n in each pclk cycle of a kernel write and read
  // ==========================================================================

  // normal completion, in pclk edges after the setup edge
  int normal_latest;

  task automatic measure_access(input bit write, input int row, input int word);
    apb_result_t result;
    normal_latest = 0;
    for (int n = 0; n < 6; n++) begin
      apb_access(write, kernel_address(row, word), kernel_rows[row][32 * word +: 32], APB_LIMIT, result);
      if (!result.done || result.slverr) begin
        fail("undisturbed kernel access failed");
      end
      if (result.ready_edge - result.setup_edge > normal_latest) begin
        normal_latest = result.ready_edge - result.setup_edge;
      end
    end
    $display("kernel %s completes %0d pclk edges after its setup edge", write ? "write" : "read", normal_latest);
  endtask

  realtime reset_fall_time;

  // The APB side first sees the clk side in reset at the third pclk edge
  // after clk_alive falls, and clk_alive falls with the core reset at the
  // fifth clk edge after rst_n.
  int clk_reset_seen_edge = -1;
  int grace_refusals      = 0;

  always @(negedge rst_n) begin
    clk_reset_seen_edge = -1;
    repeat (5) @(posedge clk);
    repeat (3) @(posedge pclk);
    clk_reset_seen_edge = int'(pcycle);
  end

  // A kernel write refused under rst_n alone ends in its first access cycle
  // if the APB side saw the reset by the edge after setup, before it raised
  // the request. Otherwise it ends after the 4 pclk cycles of the grace wait
  // (Chachalaca-HGE interface, section 8.2). Every caller starts the write
  // with the handshake idle and the engine stopped, so the request rises at
  // the edge after setup and no refuse comes back.
  task automatic check_refused_write(input apb_result_t result, input string where);
    int    due;
    string rule;
    if (clk_reset_seen_edge < 0) begin
      fail($sformatf("%s: pslverr before the APB side could see the clk side in reset", where));
      return;
    end
    if (clk_reset_seen_edge <= result.setup_edge + 1) begin
      due  = result.setup_edge + 2;
      rule = "a write that sees the clk side in reset before its request rises ends in its first access cycle";
    end else begin
      due  = clk_reset_seen_edge + 5;
      rule = {"a write whose request is up when the APB side sees the clk side in reset, and whose",
              " acknowledge does not come, has pready and pslverr 4 pclk cycles after that edge"};
      grace_refusals++;
    end
    if (result.ready_edge != due) begin
      fail($sformatf("%s: pslverr sampled %0d edges after setup, not %0d, with the reset seen at edge %0d: %s",
                     where, result.ready_edge - result.setup_edge, due - result.setup_edge,
                     clk_reset_seen_edge - result.setup_edge, rule));
    end
  endtask

  task automatic pulse_reset_at(input int edge_index, input real offset_ns, input bit apb_side);
    while (int'(pcycle) < edge_index) begin
      @(posedge pclk);
    end
    #(offset_ns);
    if (apb_side) begin
      presetn = 1'b0;
      #(RESET_NS);
      presetn = 1'b1;
    end else begin
      reset_fall_time = $realtime;
      rst_n = 1'b0;
      #(RESET_NS);
      rst_n = 1'b1;
    end
  endtask

  // Reads back the row after a reset. The first read starts in the first
  // pclk cycle after the reset and may see the reset (pslverr); from the
  // sixth cycle on every read must complete normally.
  task automatic read_row_after_reset(input int row, output logic [31:0] words [8]);
    apb_result_t result;
    int          release_edge;
    release_edge = int'(pcycle);
    for (int w = 0; w < 8; w++) begin
      forever begin
        apb_access(1'b0, kernel_address(row, w), 32'h0, APB_LIMIT, result);
        if (!result.done) begin
          fail("kernel read after the reset: no pready");
          break;
        end
        if (!result.slverr) begin
          words[w] = result.rdata;
          break;
        end
        if (result.setup_edge > release_edge + 5) begin
          fail($sformatf("pslverr %0d pclk cycles after rst_n rose", result.setup_edge - release_edge));
          break;
        end
        if (result.ready_edge != result.setup_edge + 2) begin
          fail("pslverr after rst_n not in the first access cycle");
        end
      end
    end
  endtask

  task automatic test_apb_reset_sweep();
    int          bin_list [$];
    int          row;
    int          word;
    apb_result_t result;
    logic [31:0] old_words [8];
    logic [31:0] new_words [8];
    logic [31:0] value;
    int          offset;
    real         phase;
    bit          taken;
    bit          early;
    bit          carried;
    bit          fine;
    real         rise_cycles;
    string       access_kind;

    bin_list = {6, 7};
    start(bin_list);
    row  = 6 * 16 + 5;
    word = 3;

    // +access=write or +access=read sweeps one kind only
    access_kind = "both";
    void'($value$plusargs("access=%s", access_kind));
    if (access_kind != "both" && access_kind != "write" && access_kind != "read") begin
      fail($sformatf("unknown access kind %s", access_kind));
    end

    for (int kind = 0; kind < 2; kind++) begin
      if ((kind == 0 && access_kind == "read") || (kind == 1 && access_kind == "write")) begin
        continue;
      end
      measure_access(kind == 0, row, word);
      for (offset = -4; offset <= normal_latest + 1; offset++) begin
        // falls early, midway and late in the pclk cycle
        // A write caught in its first access cycle is swept in 0.25 ns steps,
        // because the clk side carries it out, or holds it back just before
        // its reset, somewhere in that cycle.
        fine = (kind == 0 && offset == 1);
        for (int late = 0; late < (fine ? 38 : 3); late++) begin
          int setup_edge;
          for (int w = 0; w < 8; w++) begin
            old_words[w] = kernel_rows[row][32 * w +: 32];
          end
          value      = random_word();
          phase      = fine ? 0.5 + 0.25 * real'(late) : 0.9 + 3.2 * real'(late) + 0.3 * real'((offset + 4) % 4);
          setup_edge = int'(pcycle) + 6;
          fork
            pulse_reset_at(setup_edge + offset, phase, 1'b0);
            begin
              while (int'(pcycle) < setup_edge - 1) begin
                @(posedge pclk);
              end
              apb_access(kind == 0, kernel_address(row, word), value, APB_LIMIT, result);
            end
          join
          if (result.setup_edge != setup_edge) begin
            fail($sformatf("sweep access started at edge %0d, not %0d", result.setup_edge, setup_edge));
          end

          read_row_after_reset(row, new_words);
          taken = (kind == 0) && (new_words[word] === value);
          for (int w = 0; w < 8; w++) begin
            if ((w != word || kind == 1) && new_words[w] !== old_words[w]) begin
              fail($sformatf("rst_n at offset %0d: word %0d of the row changed to %h", offset, w, new_words[w]));
            end
          end
          if (!taken && new_words[word] !== old_words[word]) begin
            fail($sformatf("rst_n at offset %0d: word holds %h, neither old nor new", offset, new_words[word]));
          end

          // Outcome by the moment rst_n falls. The interface's rst_n table gives
          // a response at most 10 pclk cycles after the fall for an access not
          // carried out, and pready at the acknowledge for one carried out. The
          // clk side carries out a read of the row no later than a write of it,
          // so from offset 2 on both have been carried out.
          //
          // A read carried out is still refused when the APB side sees the
          // reset before its acknowledge or in the 3 pclk cycles after it, and
          // its pready rises at the end of those cycles. The APB side has seen
          // the reset by any edge 3 pclk cycles or more after the fall, so a
          // read whose pready rises that late must end with pslverr.
          early       = (result.setup_time - reset_fall_time) >= 3.0 * pclk_ns;
          carried     = (offset >= 2);
          rise_cycles = (result.setup_time + real'(result.ready_edge - setup_edge - 1) * pclk_ns - reset_fall_time)
                        / pclk_ns;
          $display("rst_n %s offset %0d + %0.1f ns: done %0d slverr %0d ready edge %0d (%0.2f cycles after the fall) taken %0d",
                   kind == 0 ? "write" : "read", offset, phase, result.done, result.slverr,
                   result.ready_edge - setup_edge, rise_cycles, taken);
          if (!result.done) begin
            fail($sformatf("rst_n at offset %0d: access never completed", offset));
          end
          if (kind == 0) begin
            if (!result.slverr && !taken) begin
              fail($sformatf("rst_n at offset %0d: OKAY but the write was lost", offset));
            end
            if (result.slverr && taken) begin
              fail($sformatf("rst_n at offset %0d: pslverr but the write was taken", offset));
            end
            if (offset <= 0 && taken) begin
              fail($sformatf("rst_n at offset %0d, before the access: write took effect", offset));
            end
            if (carried && !taken) begin
              fail($sformatf("rst_n at offset %0d, after the access was carried out: write lost", offset));
            end
            if (result.done && result.slverr) begin
              check_refused_write(result, $sformatf("rst_n at offset %0d + %0.1f ns", offset, phase));
            end
            if (taken) begin
              set_kernel_word(kernel_rows, row, word, value);
            end
          end else begin
            if (result.done && !result.slverr && result.rdata !== old_words[word]) begin
              fail($sformatf("rst_n at offset %0d: read gave %h, not %h", offset, result.rdata, old_words[word]));
            end
            if (result.done && !result.slverr && rise_cycles >= 3.0) begin
              fail($sformatf("rst_n at offset %0d: read OKAY with pready rising %0.2f pclk cycles after the fall",
                             offset, rise_cycles));
            end
          end
          if (offset <= 0 && !result.slverr) begin
            fail($sformatf("rst_n at offset %0d: OKAY for an access the reset caught", offset));
          end
          if (early && result.ready_edge != setup_edge + 2) begin
            fail($sformatf("rst_n at offset %0d: response %0d edges after setup, not in the first access cycle",
                           offset, result.ready_edge - setup_edge));
          end
          if (offset >= normal_latest - 1 && result.slverr) begin
            fail($sformatf("rst_n at offset %0d, in the pready cycle: pslverr", offset));
          end
          if (result.done && result.slverr && !early && rise_cycles > 10.0) begin
            fail($sformatf("rst_n at offset %0d: pslverr %0.2f pclk cycles after rst_n fell", offset, rise_cycles));
          end
          if (result.done && !result.slverr && result.ready_edge > setup_edge + 1 + (kind == 0 ? 5 : 8)) begin
            fail($sformatf("rst_n at offset %0d: OKAY only %0d edges after setup", offset,
                           result.ready_edge - setup_edge));
          end
        end
      end
    end

    // both resets together in the first access cycle of a kernel write
    if (access_kind != "read") begin
      int setup_edge;
      for (int w = 0; w < 8; w++) begin
        old_words[w] = kernel_rows[row][32 * w +: 32];
      end
      value      = random_word();
      setup_edge = int'(pcycle) + 6;
      fork
        pulse_reset_at(setup_edge + 1, 2.0, 1'b0);
        pulse_reset_at(setup_edge + 1, 2.0, 1'b1);
        begin
          while (int'(pcycle) < setup_edge - 1) begin
            @(posedge pclk);
          end
          apb_access(1'b1, kernel_address(row, word), value, APB_LIMIT, result);
        end
      join
      read_row_after_reset(row, new_words);
      $display("both resets: done %0d slverr %0d word %h (old %h, new %h)", result.done, result.slverr,
               new_words[word], old_words[word], value);
      if (result.done && !result.slverr && new_words[word] !== value) begin
        fail("both resets: OKAY but the write was lost");
      end
      if (result.done && result.slverr && new_words[word] === value && value !== old_words[word]) begin
        fail("both resets: pslverr but the write was taken");
      end
      for (int w = 0; w < 8; w++) begin
        if (new_words[w] !== old_words[w] && !(w == word && new_words[w] === value)) begin
          fail($sformatf("both resets: word %0d of the row holds %h", w, new_words[w]));
        end
      end
      set_kernel_word(kernel_rows, row, word, new_words[word]);
    end

    // each reset stepped through the transfer in clk periods, and a write in
    // each of the first pclk cycles after rst_n
    if (access_kind != "read") begin
      step_sweep(1'b1, 1'b1, 1'b0, row, word, 0.0, 0.0);
      step_sweep(1'b1, 1'b1, 1'b1, row, word, 0.0, 0.0);
      first_access_sweep(row, word);

      // pclk at 50 MHz, below its maximum, with rst_n at 4 of its periods,
      // over the cycles in which the clk side carries out the write
      pclk_ns  = 20.0;
      reset_ns = 4.0 * pclk_ns;
      repeat (2) @(posedge pclk);
      step_sweep(1'b1, 1'b1, 1'b0, row, word, 1.0, 3.0);
      pclk_ns  = 10.0;
      reset_ns = RESET_NS;
      repeat (2) @(posedge pclk);

      $display("refused writes after the grace wait: %0d", grace_refusals);
      if (grace_refusals == 0) begin
        fail("no refused write waited out the grace cycles, so their timing went unchecked");
      end
    end
    if (access_kind != "write") begin
      step_sweep(1'b0, 1'b1, 1'b0, row, word, 0.0, 0.0);
    end

    // the engine still runs on the kernel that the sweep left
    add_random_tile(6, bin_list);
    set_run(1'b1);
    source_enable = 1'b1;
    wait_tiles(1);
  endtask

  // ==========================================================================
  // Resets stepped through a transfer, and the accesses around them
  // ==========================================================================

  // Reads one kernel word after a reset. After rst_n an access may still see
  // the clk side in reset for 5 pclk cycles, and it then ends with pslverr in
  // its first access cycle. After presetn alone every access must complete.
  task automatic read_word_after_reset(input int row, input int word, input bit clk_reset, input string what,
                                       output logic [31:0] data);
    apb_result_t result;
    int          release_edge;
    while (rst_n !== 1'b1 || presetn !== 1'b1) begin
      @(posedge pclk);
    end
    release_edge = int'(pcycle);
    data         = 'x;
    forever begin
      apb_access(1'b0, kernel_address(row, word), 32'h0, APB_LIMIT + 8, result);
      if (!result.done) begin
        fail($sformatf("%s: read back got no pready", what));
        break;
      end
      if (!result.slverr) begin
        data = result.rdata;
        break;
      end
      if (!clk_reset || result.setup_edge > release_edge + 5) begin
        fail($sformatf("%s: read back refused %0d pclk cycles after the reset", what,
                       result.setup_edge - release_edge));
        break;
      end
      if (result.ready_edge != result.setup_edge + 2) begin
        fail($sformatf("%s: read back refused after its first access cycle", what));
      end
    end
  endtask

  // One kernel access a step, with the reset falling one clk period later at
  // each step. The window is given in pclk cycles from the edge before the
  // setup edge, and by default ends two pclk cycles after the normal
  // completion, so the steps reach every cycle of the handshake on both sides.
  task automatic step_sweep(input bit write, input bit clk_reset, input bit apb_reset, input int row,
                            input int word, input real from_cycles, input real to_cycles);
    apb_result_t result;
    string       name;
    string       where;
    int          steps;
    int          setup_edge;
    int          fall_edge;
    real         offset_ns;
    real         rise_cycles;
    realtime     ready_cycle_time;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] data;
    bit          taken;
    bit          seen_taken;
    bit          allow_none;
    bit          allow_taken;
    int          count_okay;
    int          count_error;
    int          count_lost;
    int          count_taken;

    name = $sformatf("%s %s", (clk_reset && apb_reset) ? "both resets" : clk_reset ? "rst_n" : "presetn",
                     write ? "write" : "read");
    measure_access(write, row, word);
    if (to_cycles <= 0.0) begin
      to_cycles = real'(normal_latest + 3);
    end
    steps       = int'($ceil((to_cycles - from_cycles) * pclk_ns / period_ns));
    seen_taken  = 1'b0;
    count_okay  = 0;
    count_error = 0;
    count_lost  = 0;
    count_taken = 0;

    for (int step = 0; step <= steps; step++) begin
      old_value  = kernel_rows[row][32 * word +: 32];
      value      = write ? random_word() : 32'h0;
      offset_ns  = from_cycles * pclk_ns + 0.2 + real'(step) * period_ns;
      setup_edge = int'(pcycle) + 4;
      fork
        begin
          while (int'(pcycle) < setup_edge - 1) begin
            @(posedge pclk);
          end
          #(offset_ns);
          reset_fall_time = $realtime;
          if (clk_reset) begin
            rst_n = 1'b0;
          end
          if (apb_reset) begin
            presetn = 1'b0;
          end
          #(reset_ns);
          rst_n   = 1'b1;
          presetn = 1'b1;
        end
        begin
          while (int'(pcycle) < setup_edge - 1) begin
            @(posedge pclk);
          end
          apb_access(write, kernel_address(row, word), value, APB_LIMIT, result);
        end
      join

      where = $sformatf("%s at step %0d (%0.2f ns after the edge before setup)", name, step, offset_ns);
      read_word_after_reset(row, word, clk_reset, where, data);
      if (data !== old_value && !(write && data === value)) begin
        fail($sformatf("%s: word holds %h, neither old %h nor new %h", where, data, old_value, value));
      end
      taken = write && data === value && value !== old_value;
      if (taken) begin
        set_kernel_word(kernel_rows, row, word, value);
      end

      // the edge that the APB side's reset is counted from, and the start of
      // the cycle in which pready was high
      fall_edge        = setup_edge - 1 + int'($floor(offset_ns / pclk_ns));
      ready_cycle_time = result.setup_time + real'(result.ready_edge - result.setup_edge - 1) * pclk_ns;
      rise_cycles      = (ready_cycle_time - reset_fall_time) / pclk_ns;
      count_okay      += (result.done && !result.slverr) ? 1 : 0;
      count_error     += (result.done && result.slverr) ? 1 : 0;
      count_lost      += result.done ? 0 : 1;
      count_taken     += taken ? 1 : 0;

      if (result.done && !result.slverr && !write && result.rdata !== old_value) begin
        fail($sformatf("%s: read gave %h, not %h", where, result.rdata, old_value));
      end
      if (result.done && !result.postponed && reset_fall_time >= ready_cycle_time && result.slverr) begin
        fail($sformatf("%s: reset in the pready cycle or later, but pslverr", where));
      end

      if (clk_reset && !apb_reset) begin
        // rst_n alone: every access completes, and a write's response tells
        // whether it was taken
        if (!result.done) begin
          fail($sformatf("%s: no pready", where));
        end else if (write && result.slverr == taken) begin
          fail($sformatf("%s: %s but the write was %s", where, result.slverr ? "pslverr" : "OKAY",
                         taken ? "taken" : "lost"));
        end
        if (result.done && result.slverr && rise_cycles > 10.0) begin
          fail($sformatf("%s: pslverr %0.2f pclk cycles after rst_n fell", where, rise_cycles));
        end
        if (result.done && !result.slverr && !write && rise_cycles >= 3.0) begin
          fail($sformatf("%s: read OKAY with pready rising %0.2f pclk cycles after the fall", where, rise_cycles));
        end
        if (write && seen_taken && !taken) begin
          fail($sformatf("%s: write lost, though an earlier reset let it through", where));
        end
        if (write && result.done && result.slverr) begin
          check_refused_write(result, where);
        end
      end else if (apb_reset && !clk_reset) begin
        // presetn alone: the APB side enters reset 2 to 4 pclk edges after
        // the edge before the fall, and a request raised before that is
        // carried out
        allow_none  = (fall_edge + 2 <= setup_edge + 1) && !result.postponed;
        allow_taken = (fall_edge + 4 > setup_edge + 1) || result.postponed;
        if (result.done && (result.slverr || (write && !taken && value !== old_value))) begin
          fail($sformatf("%s: completed with pslverr %0d, taken %0d", where, result.slverr, taken));
        end
        if (result.postponed && !result.done) begin
          fail($sformatf("%s: access after the reset did not complete", where));
        end
        if (write && taken && !allow_taken) begin
          fail($sformatf("%s: taken though the APB side was in reset first", where));
        end
        if (write && !taken && !allow_none) begin
          fail($sformatf("%s: lost after its request was raised", where));
        end
      end else begin
        // both: the access takes effect only if the clk side carried it out
        // before its reset, and a response that does come tells which
        if (result.postponed && !result.done) begin
          fail($sformatf("%s: access after the resets did not complete", where));
        end
        if (write && result.done && result.slverr == taken) begin
          fail($sformatf("%s: %s but the write was %s", where, result.slverr ? "pslverr" : "OKAY",
                         taken ? "taken" : "lost"));
        end
        if (result.postponed && result.slverr && result.ready_edge != result.setup_edge + 2) begin
          fail($sformatf("%s: pslverr after the resets not in the first access cycle", where));
        end
        if (write && !result.postponed && seen_taken && !taken) begin
          fail($sformatf("%s: write lost, though an earlier reset let it through", where));
        end
      end
      seen_taken = seen_taken || (taken && !result.postponed);
    end
    $display("%s sweep: %0d steps, %0d OKAY, %0d pslverr, %0d without response, %0d taken", name, steps + 1,
             count_okay, count_error, count_lost, count_taken);
  endtask

  // A kernel write whose setup cycle comes 0 to 7 pclk cycles after rst_n
  // rises. Up to 5 cycles after the rise it may see the clk side still in
  // reset, and then ends with pslverr in its first access cycle and no effect.
  task automatic first_access_sweep(input int row, input int word);
    apb_result_t result;
    string       where;
    int          release_edge;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] data;
    bit          taken;
    int          refused;
    refused = 0;
    for (int delay = 0; delay < 8; delay++) begin
      for (int phase = 0; phase < 2; phase++) begin
        old_value = kernel_rows[row][32 * word +: 32];
        value     = random_word();
        @(posedge pclk);
        #(1.3 + 4.4 * real'(phase));
        rst_n = 1'b0;
        #(reset_ns);
        rst_n        = 1'b1;
        release_edge = int'(pcycle);
        repeat (delay) @(posedge pclk);
        apb_access(1'b1, kernel_address(row, word), value, APB_LIMIT, result);
        where = $sformatf("write %0d pclk edges after rst_n rose (phase %0d)", result.setup_edge - release_edge, phase);
        read_word_after_reset(row, word, 1'b1, where, data);
        taken = (data === value);
        if (!taken && data !== old_value) begin
          fail($sformatf("%s: word holds %h, neither old nor new", where, data));
        end
        if (taken) begin
          set_kernel_word(kernel_rows, row, word, value);
        end
        if (!result.done) begin
          fail($sformatf("%s: no pready", where));
        end else if (result.slverr) begin
          refused++;
          if (taken) begin
            fail($sformatf("%s: pslverr but the write was taken", where));
          end
          if (result.ready_edge != result.setup_edge + 2) begin
            fail($sformatf("%s: pslverr not in the first access cycle", where));
          end
          if (result.setup_edge > release_edge + 5) begin
            fail($sformatf("%s: pslverr though the reset ended 5 pclk cycles before", where));
          end
        end else if (!taken) begin
          fail($sformatf("%s: OKAY but the write was lost", where));
        end
      end
    end
    $display("first write after rst_n: %0d of 16 refused", refused);
  endtask

  // The clk side stays in reset after presetn. A kernel write then ends with
  // pslverr and no effect, and after rst_n the first access completes.
  task automatic power_up_rst_n_late();
    apb_result_t result;
    logic [31:0] data;
    presetn = 1'b1;
    apb_access(1'b1, kernel_address(1, 2), 32'h5A5A0001, APB_LIMIT, result);
    if (!result.done || !result.slverr) begin
      fail($sformatf("kernel write while rst_n holds: done %0d pslverr %0d", result.done, result.slverr));
    end
    apb_access(1'b0, CTRL, 32'h0, APB_LIMIT, result);
    if (!result.done || !result.slverr) begin
      fail($sformatf("CTRL read while rst_n holds: done %0d pslverr %0d", result.done, result.slverr));
    end
    #(6.0 * RESET_NS - $realtime);
    rst_n = 1'b1;
    read_word_after_reset(1, 2, 1'b1, "first read after a late rst_n", data);
    if (data === 32'h5A5A0001) begin
      fail("kernel write refused during rst_n took effect");
    end
  endtask

  // The APB side stays in reset after rst_n. It ignores an access and keeps
  // pready low, and the first access after presetn completes.
  task automatic power_up_presetn_late();
    logic [31:0] data;
    rst_n = 1'b1;
    @(posedge pclk);
    #(DRIVE_NS);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_paddr   <= CTRL;
    apb_pwrite  <= 1'b1;
    apb_pwdata  <= 32'h1;
    @(posedge pclk);
    #(DRIVE_NS);
    apb_penable <= 1'b1;
    for (int n = 0; n < 8; n++) begin
      @(posedge pclk);
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0) begin
        fail($sformatf("pready %b pslverr %b while presetn holds", apb_pready, apb_pslverr));
      end
    end
    #(DRIVE_NS);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    #(6.0 * RESET_NS - $realtime);
    presetn = 1'b1;
    apb_read(CTRL, data);
    if (data[0] !== 1'b0) begin
      fail("CTRL write made while presetn held took effect");
    end
    if (s_axis_tready !== 1'b0) begin
      fail("s_axis_tready high before RUN");
    end
  endtask

  // ==========================================================================
  // Test: acknowledge crossing after the clk reset state
  // ==========================================================================

  // Counted by the crossing model bound into the APB crossing, once for each
  // pclk edge at which it holds the acknowledge back.
  int acknowledge_holds = 0;

  // Set by the crossing model when it is bound. The mutation check simulates
  // a flattened model of the design, to which the model cannot attach.
  bit crossing_model_bound = 1'b0;

  // A kernel word write with rst_n stepped in clk periods through the
  // transfer. Under +acknowledge_late the crossing model lets the acknowledge
  // of a write carried out in the last cycle before the core reset reach pclk
  // one edge after the reset state, so the APB side waits for it in its grace
  // cycles. Some step must produce that case.
  task automatic test_apb_grace();
    apb_result_t result;
    string       where;
    int          row;
    int          word;
    int          steps;
    int          setup_edge;
    int          holds;
    int          held_steps;
    real         offset_ns;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] data;
    bit          taken;

    // power-up without the tables
    #(RESET_NS - $realtime);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (6) @(posedge pclk);
    apb_check(STATUS, 32'h1F3, 32'h001, "STATUS after reset");

    // The word starts nonzero, so that the read before each step leaves
    // prdata nonzero through the write's wait states.
    row  = 9 * 16 + 2;
    word = 5;
    set_kernel_word(kernel_rows, row, word, random_word() | 32'h1);
    measure_access(1'b1, row, word);
    steps      = int'($ceil(real'(normal_latest + 3) * pclk_ns / period_ns));
    held_steps = 0;

    for (int step = 0; step <= steps; step++) begin
      old_value  = kernel_rows[row][32 * word +: 32];
      value      = old_value ^ (random_word() | 32'h1);
      offset_ns  = 0.2 + real'(step) * period_ns;
      setup_edge = int'(pcycle) + 4;
      holds      = acknowledge_holds;
      fork
        begin
          while (int'(pcycle) < setup_edge - 1) begin
            @(posedge pclk);
          end
          #(offset_ns);
          rst_n = 1'b0;
          #(reset_ns);
          rst_n = 1'b1;
        end
        begin
          while (int'(pcycle) < setup_edge - 1) begin
            @(posedge pclk);
          end
          apb_access(1'b1, kernel_address(row, word), value, APB_LIMIT, result);
        end
      join

      where = $sformatf("rst_n at step %0d (%0.2f ns after the edge before setup)", step, offset_ns);
      read_word_after_reset(row, word, 1'b1, where, data);
      if (data !== old_value && data !== value) begin
        fail($sformatf("%s: word holds %h, neither old %h nor new %h", where, data, old_value, value));
      end
      taken = (data === value);
      if (taken) begin
        set_kernel_word(kernel_rows, row, word, value);
      end

      if (!result.done) begin
        fail($sformatf("%s: no pready", where));
      end else if (result.slverr == taken) begin
        fail($sformatf("%s: %s but the write was %s", where, result.slverr ? "pslverr" : "OKAY",
                       taken ? "taken" : "lost"));
      end
      if (result.done && result.slverr) begin
        check_refused_write(result, where);
      end

      // An acknowledge that rose means that the write was carried out.
      if (acknowledge_holds != holds) begin
        held_steps++;
        $display("%s: acknowledge one pclk edge late, pready %0d edges after setup, pslverr %0d, write %s",
                 where, result.ready_edge - result.setup_edge, result.slverr, taken ? "taken" : "lost");
        if (!taken) begin
          fail($sformatf("%s: acknowledge rose but the word was not written", where));
        end
      end
    end

    $display("pslverr after the grace wait in %0d steps", grace_refusals);
    if (grace_refusals == 0) begin
      fail("no refused write waited out the grace cycles, so their timing went unchecked");
    end

    $display("late acknowledge in %0d of %0d steps", held_steps, steps + 1);
    if (held_steps == 0 && crossing_model_bound) begin
      fail("no step raised the acknowledge with the clk reset state, so the grace wait went untried");
    end else if (held_steps == 0) begin
      $display("crossing model not bound to the design: the sweep ran without the late acknowledge");
    end
  endtask

  // ==========================================================================
  // Test: presetn in each pclk cycle of a frame-register write
  // ==========================================================================

  task automatic test_presetn_sweep();
    int          bin_list [$];
    apb_result_t result;
    apb_result_t reference;
    logic [31:0] data;
    int          offset;
    real         phase;
    int          normal;
    int          fall_edge;
    bit          allow_none;
    bit          allow_taken;

    bin_list = {2, 3};
    start(bin_list);

    normal = 0;
    for (int n = 0; n < 6; n++) begin
      apb_access(1'b1, CTRL, 32'h0, APB_LIMIT, reference);
      if (reference.ready_edge - reference.setup_edge > normal) begin
        normal = reference.ready_edge - reference.setup_edge;
      end
    end
    $display("CTRL write completes %0d pclk edges after its setup edge", normal);

    for (offset = -4; offset <= normal + 2; offset++) begin
      int setup_edge;
      phase      = 0.9 + 0.8 * real'((offset + 4) % 8);
      setup_edge = int'(pcycle) + 6;
      fork
        pulse_reset_at(setup_edge + offset, phase, 1'b1);
        begin
          while (int'(pcycle) < setup_edge - 1) begin
            @(posedge pclk);
          end
          apb_access(1'b1, CTRL, 32'h1, APB_LIMIT, result);
        end
      join

      // first access right after the reset: it must complete normally
      while (presetn !== 1'b1) begin
        @(posedge pclk);
      end
      apb_access(1'b0, CTRL, 32'h0, APB_LIMIT + 8, reference);
      if (!reference.done || reference.slverr) begin
        fail($sformatf("presetn at offset %0d: first read after the reset failed", offset));
      end
      data = reference.rdata;

      // The APB side enters reset 2 to 4 pclk edges after the edge before
      // presetn falls; the write is taken only if that is after the edge
      // that ends its setup cycle.
      fall_edge   = setup_edge + offset;
      allow_none  = (fall_edge + 2 <= result.setup_edge + 1) && !result.postponed;
      allow_taken = (fall_edge + 4 > result.setup_edge + 1) || result.postponed;
      $display("presetn offset %0d: postponed %0d done %0d slverr %0d run %0d", offset, result.postponed,
               result.done, result.slverr, data[0]);
      if (result.postponed && !result.done) begin
        fail($sformatf("presetn at offset %0d: write started after the reset did not complete", offset));
      end
      if (data[0] === 1'b1 && !allow_taken) begin
        fail($sformatf("presetn at offset %0d: write taken though the APB side was in reset first", offset));
      end
      if (data[0] !== 1'b1 && !allow_none) begin
        fail($sformatf("presetn at offset %0d: write lost after its request was raised", offset));
      end
      if (result.done && (result.slverr || data[0] !== 1'b1)) begin
        fail($sformatf("presetn at offset %0d: completed with slverr %0d, run %b", offset, result.slverr, data[0]));
      end
      apb_write(CTRL, 32'h0);
    end

    // presetn stepped in clk periods through a kernel write, which is the
    // access that the clk side takes before it carries it out, and a read
    step_sweep(1'b1, 1'b0, 1'b1, 2 * 16 + 7, 4, 0.0, 0.0);
    step_sweep(1'b0, 1'b0, 1'b1, 2 * 16 + 7, 4, 0.0, 0.0);

    // presetn alone leaves a running tile alone
    add_random_tile(20, bin_list);
    set_run(1'b1);
    source_enable = 1'b1;
    while (beats_received < 100) begin
      @(posedge clk);
    end
    #(0.2 * period_ns);
    presetn = 1'b0;
    #(RESET_NS);
    presetn = 1'b1;
    wait_tiles(1);
    apb_check(CTRL, 32'h1, 32'h1, "CTRL after presetn");
    apb_check(TILES_OUT, 32'hFFFFFFFF, 32'h1, "TILES_OUT after presetn");
  endtask

  // ==========================================================================
  // Test: rst_n in mid-transfer on both streams
  // ==========================================================================

  task automatic test_reset_streams();
    int          bin_list [$];
    int          accepted;
    bin_list = {11, 12};
    start(bin_list);
    sink_period = 2;
    for (int t = 0; t < 4; t++) begin
      add_random_tile(8, bin_list);
    end
    set_run(1'b1);
    source_enable = 1'b1;

    // the next four tiles are large and arrive while tile 0 leaves
    while (beats_received == 0) begin
      @(posedge clk);
    end
    accepted = records_accepted;
    for (int t = 0; t < 4; t++) begin
      add_random_tile(240, bin_list);
    end
    while (records_accepted < accepted + 300) begin
      @(posedge clk);
    end
    accepted = records_accepted;
    repeat (20) @(posedge clk);
    if (records_accepted == accepted || source_queue.size() == 0) begin
      fail("point stream idle when the reset comes");
    end

    #(0.3 * period_ns);
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    $display("rst_n during %0d records and %0d beats", records_accepted - accepted, beats_received);

    // the partial tile is dropped, and so are the records not yet taken
    source_enable = 1'b0;
    source_queue.delete();
    expected_beats.delete();
    beat_index = 0;

    @(posedge clk);
    if (s_axis_tready !== 1'b0) begin
      fail("s_axis_tready high in the first cycle after rst_n");
    end

    // RUN is back to 0, and the first accesses may still see the reset. The
    // first table write that gets through waits for the partitions' clear.
    begin
      int          entry;
      logic [31:0] factor;
      apb_result_t result;
      entry  = random_range(0, 1023);
      factor = phase_factor(1.7, 0.8);
      for (int tries = 0; tries < 8; tries++) begin
        apb_access(1'b1, TABLE_BASE + 16'(4 * entry), factor, APB_LIMIT, result);
        if (result.done && !result.slverr) begin
          tf_table[entry] = factor;
          break;
        end
      end
      if (!result.done || result.slverr) begin
        fail("table write refused after rst_n");
      end
    end
    for (int tries = 0; tries < 8; tries++) begin
      apb_result_t result;
      apb_access(1'b1, CTRL, 32'h1, APB_LIMIT, result);
      if (result.done && !result.slverr) begin
        break;
      end
    end
    apb_check(TILES_IN, 32'hFFFFFFFF, 32'h0, "TILES_IN after rst_n");
    apb_check(CTRL, 32'h1, 32'h1, "CTRL after the restart");
    for (int t = 0; t < 4; t++) begin
      add_random_tile(10, bin_list);
    end
    tiles_received = 0;
    source_enable  = 1'b1;
    wait_tiles(4);
    apb_check(TILES_OUT, 32'hFFFFFFFF, 32'h4, "TILES_OUT after the restart");

    // rst_n in the middle of a final pass
    // The sink takes every beat, so the transform of partition 2 (tile 6) is
    // streaming, not waiting for credits, when the reset comes. The round
    // after the restart reaches partition 2 again, so a transform that kept
    // state from the interrupted pass shows in its tile.
    sink_period = 1;
    for (int t = 0; t < 3; t++) begin
      add_random_tile(10, bin_list);
    end
    while (beat_index < 6 * TILE_BEATS + TILE_BEATS / 2) begin
      @(posedge clk);
    end
    $display("rst_n at beat %0d of tile 6", beat_index % TILE_BEATS);
    restart_engine();
    for (int t = 0; t < 3; t++) begin
      add_random_tile(10, bin_list);
    end
    source_enable = 1'b1;
    wait_tiles(3);
    apb_check(TILES_OUT, 32'hFFFFFFFF, 32'h3, "TILES_OUT after the second restart");
  endtask

  // ==========================================================================
  // Test: transfer-table write while running
  // ==========================================================================

  task automatic test_table_write_running();
    int          bin_list [$];
    logic [31:0] status;
    bin_list = {20, 21};
    start(bin_list);
    add_random_tile(40, bin_list);
    set_run(1'b1);
    source_enable = 1'b1;

    // running: every table and kernel access is refused
    for (int n = 0; n < 8; n++) begin
      apb_expect_error(1'b1, TABLE_BASE + 16'(4 * random_range(0, 1023)), random_word());
    end
    apb_expect_error(1'b1, TABLE_BASE, 32'h0);
    apb_expect_error(1'b1, kernel_address(20 * 16 + 3, 2), random_word());
    apb_expect_error(1'b0, kernel_address(20 * 16 + 3, 2), 32'h0);
    apb_read(STATUS, status);
    if (status[1] !== 1'b1 || status[0] !== 1'b0 || status[7:4] !== 4'b0001) begin
      fail($sformatf("STATUS %h while partition 0 runs the first tile", status));
    end
    wait_tiles(1);

    // stopped but not idle: a tile is half sent when RUN drops
    source_gap = 95;
    begin
      logic [63:0] records [$];
      for (int n = 0; n < 30; n++) begin
        records.push_back(make_record(random_range(0, 63), random_range(0, 63), 21, random_range(0, 255), 1'b0));
      end
      add_tile(records);
    end
    while (records_accepted < 40 + 10) begin
      @(posedge clk);
    end
    set_run(1'b0);
    apb_read(STATUS, status);
    if (status[0] !== 1'b0) begin
      fail("STATUS.IDLE with half a tile in the engine");
    end
    apb_expect_error(1'b1, TABLE_BASE + 16'h10, random_word());
    apb_expect_error(1'b1, kernel_address(21 * 16, 0), random_word());
    source_gap = 0;
    set_run(1'b1);
    wait_tiles(2);

    // stopped and idle: the table takes writes again, and they show
    set_run(1'b0);
    wait_idle();
    for (int n = 0; n < 64; n++) begin
      int entry;
      entry           = random_range(0, 1023);
      tf_table[entry] = phase_factor(6.2831853 * real'(random_word() % 1024) / 1024.0, 1.0);
      apb_write(TABLE_BASE + 16'(4 * entry), tf_table[entry]);
    end
    apb_check(kernel_address(20 * 16 + 3, 2), 32'hFFFFFFFF, kernel_rows[20 * 16 + 3][64 +: 32],
              "kernel word after refused writes");
    add_random_tile(40, bin_list);

    // empty tile: one record with amplitude 0 gives phase 0 throughout
    begin
      logic [63:0] records [$];
      records = {make_record(30, 30, 20, 0, 1'b1)};
      add_tile(records);
    end
    set_run(1'b1);
    wait_tiles(4);
    for (int b = 0; b < TILE_BEATS; b++) begin
      if (out_beat(model_crop, b) !== 32'h0) begin
        fail("model gives a nonzero phase for the empty tile");
        break;
      end
    end
  endtask

  // ==========================================================================
  // Test: kernel word read-modify-write and register map
  // ==========================================================================

  task automatic test_kernel_word_rmw();
    int          bin_list [$];
    int          row;
    logic [31:0] value;
    logic [63:0] records [$];
    bin_list = {30, 47};
    start(bin_list);

    // rewrite single words and read back whole rows
    for (int n = 0; n < 6; n++) begin
      int word;
      row   = bin_list[n % 2] * 16 + random_range(0, 15);
      word  = (n == 0) ? 0 : (n == 1) ? 7 : random_range(0, 7);
      value = random_word();
      write_kernel_word(row, word, value);
      for (int w = 0; w < 8; w++) begin
        apb_check(kernel_address(row, w), 32'hFFFFFFFF, kernel_rows[row][32 * w +: 32],
                  $sformatf("row %0d word %0d after writing word %0d", row, w, word));
      end
    end

    // register map
    apb_expect_error(1'b0, TABLE_BASE + 16'h40, 32'h0);
    apb_expect_error(1'b1, STATUS, 32'hFFFFFFFF);
    apb_expect_error(1'b1, TILES_IN, 32'h5);
    apb_expect_error(1'b1, TILES_OUT, 32'h5);
    apb_expect_error(1'b0, ERROR_CLEAR, 32'h0);
    apb_expect_error(1'b1, 16'h9000, 32'h1);
    apb_expect_error(1'b0, 16'hF014, 32'h0);
    apb_expect_error(1'b1, 16'hEFFC, 32'h1);
    apb_check(STATUS, 32'h1F3, 32'h001, "STATUS after refused writes");
    apb_check(TILES_IN, 32'hFFFFFFFF, 32'h0, "TILES_IN after refused write");
    apb_write(CTRL, 32'hFFFFFFFE);
    apb_check(CTRL, 32'hFFFFFFFF, 32'h0, "CTRL unused bits");

    // a tile through the rewritten rows, one record with a reserved bit
    for (int n = 0; n < 24; n++) begin
      records.push_back(make_record(random_range(-16, 79), random_range(-16, 79), bin_list[n % 2],
                                    random_range(64, 255), 1'b0));
    end
    records[5][45] = 1'b1;
    add_tile(records);
    set_run(1'b1);
    source_enable = 1'b1;
    wait_tiles(1);
    apb_check(STATUS, 32'h100, 32'h100, "RECORD_ERROR after a reserved bit");
    apb_write(ERROR_CLEAR, 32'h0);
    apb_check(STATUS, 32'h100, 32'h100, "RECORD_ERROR after writing 0");
    apb_write(ERROR_CLEAR, 32'h100);
    apb_check(STATUS, 32'h100, 32'h000, "RECORD_ERROR after clearing");
    apb_check(TILES_IN, 32'hFFFFFFFF, 32'h1, "TILES_IN");
    apb_check(TILES_OUT, 32'hFFFFFFFF, 32'h1, "TILES_OUT");
  endtask

  // ==========================================================================
  // Test: RECORD_ERROR and counters
  // ==========================================================================

  // Resets the clk side alone and sets RUN again once the reset has crossed.
  task automatic restart_engine();
    apb_result_t result;
    source_enable = 1'b0;
    source_limit  = -1;
    #(0.3 * period_ns);
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    source_queue.delete();
    expected_beats.delete();
    eot_times.delete();
    tlast_times.delete();
    beat_index     = 0;
    tiles_received = 0;
    for (int tries = 0; tries < 8; tries++) begin
      apb_access(1'b1, CTRL, 32'h1, APB_LIMIT, result);
      if (result.done && !result.slverr) begin
        break;
      end
    end
    if (!result.done || result.slverr) begin
      fail("CTRL write refused after rst_n");
    end
    for (int n = 0; n < 400 && s_axis_tready !== 1'b1; n++) begin
      @(posedge clk);
    end
    if (s_axis_tready !== 1'b1) begin
      fail("s_axis_tready low after the restart");
    end
  endtask

  // One record with a reserved bit and eot is accepted a given number of clk
  // edges after the pclk edge before an APB access, which is a TILES_IN read
  // or an ERROR_CLEAR write. pclk is locked to 14 clk periods, so both kinds
  // see the same clk cycles. Gives the value read, or RECORD_ERROR after the
  // clear.
  task automatic set_clear_trial(input bit clear_kind, input int delay, output bit outcome);
    apb_result_t result;
    logic [31:0] status;
    int          accepted;
    restart_engine();
    accepted = records_accepted;
    source_queue.push_back(make_record(20, 20, 14, 0, 1'b1) | (64'h1 << 40));
    @(posedge pclk);
    fork
      apb_access(clear_kind, clear_kind ? ERROR_CLEAR : TILES_IN, 32'h100, APB_LIMIT, result);
      begin
        repeat (delay) @(posedge clk);
        source_enable = 1'b1;
      end
    join
    if (!result.done || result.slverr) begin
      fail($sformatf("%s in the set and clear sweep: done %0d slverr %0d", clear_kind ? "ERROR_CLEAR" : "TILES_IN",
                     result.done, result.slverr));
    end
    while (records_accepted == accepted) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    apb_read(STATUS, status);
    if (clear_kind) begin
      outcome = status[8];
    end else begin
      outcome = result.rdata[0];
      if (status[8] !== 1'b1 || result.rdata > 32'h1) begin
        fail($sformatf("TILES_IN %0d and STATUS %h after one eot record with a reserved bit", result.rdata, status));
      end
    end
  endtask

  task automatic test_frame_registers();
    int          bin_list [$];
    logic [63:0] records [$];
    logic [31:0] seen_in;
    int          base;
    int          boundary;
    bit          outcome;
    bin_list = {14, 15};
    start(bin_list);
    set_run(1'b1);
    source_enable = 1'b1;

    // each reserved bit alone sets RECORD_ERROR, and the record is used as is
    for (int b = 29; b < 64; b++) begin
      records.push_back(make_record(random_range(-16, 79), random_range(-16, 79), bin_list[b % 2],
                                    random_range(0, 255), 1'b0) | (64'h1 << b));
    end
    records.push_back(make_record(random_range(0, 63), random_range(0, 63), 14, random_range(0, 255), 1'b1));
    base = records_accepted;
    add_tile(records);
    for (int b = 29; b < 64; b++) begin
      source_limit = base + b - 28;
      while (records_accepted < source_limit) begin
        @(posedge clk);
      end
      repeat (8) @(posedge clk);
      apb_check(STATUS, 32'h100, 32'h100, $sformatf("RECORD_ERROR after reserved bit %0d", b));
      apb_write(ERROR_CLEAR, 32'hFFFFFEFF);
      apb_check(STATUS, 32'h100, 32'h100, "RECORD_ERROR after writing 0 to bit 8");
      apb_write(ERROR_CLEAR, 32'h100);
      apb_check(STATUS, 32'h100, 32'h000, $sformatf("RECORD_ERROR cleared after reserved bit %0d", b));
    end
    source_limit = -1;
    wait_tiles(1);
    apb_check(STATUS, 32'h100, 32'h000, "RECORD_ERROR after a tile of clean records");
    apb_check(TILES_IN, 32'hFFFFFFFF, 32'h1, "TILES_IN after the reserved-bit tile");
    apb_check(TILES_OUT, 32'hFFFFFFFF, 32'h1, "TILES_OUT after the reserved-bit tile");

    // set against clear: the read finds the boundary cycle from which a
    // record is too late for the access, and from that cycle on a clear
    // must leave RECORD_ERROR set, the same cycle included
    if (pclk_ns < 14.0 * period_ns - 0.001 || pclk_ns > 14.0 * period_ns + 0.001) begin
      fail($sformatf("set and clear sweep needs pclk locked to 14 clk periods, not %0.3f ns", pclk_ns));
    end else begin
      boundary = -1;
      for (int delay = 0; delay <= 80 && boundary < 0; delay += 4) begin
        set_clear_trial(1'b0, delay, outcome);
        if (!outcome) begin
          boundary = delay;
        end
      end
      if (boundary <= 0) begin
        fail($sformatf("TILES_IN read found no boundary (%0d)", boundary));
      end else begin
        for (int delay = boundary - 3; delay < boundary; delay++) begin
          set_clear_trial(1'b0, delay, outcome);
          if (!outcome) begin
            boundary = delay;
            break;
          end
        end
        $display("a record %0d clk edges after the edge before setup misses the access", boundary);
        for (int delay = boundary - 2; delay <= boundary + 1; delay++) begin
          set_clear_trial(1'b1, delay, outcome);
          $display("record at %0d: RECORD_ERROR %0d after the clear", delay, outcome);
          if (outcome !== (delay >= boundary)) begin
            fail($sformatf("record at %0d against the clear at %0d: RECORD_ERROR %0d", delay, boundary, outcome));
          end
        end
      end
    end

    // TILES_IN read while eot records arrive about one in 20 cycles
    restart_engine();
    for (int n = 0; n < 700; n++) begin
      source_queue.push_back(make_record(random_range(0, 63), random_range(0, 63), 14, 0, 1'b1));
    end
    source_gap    = 95;
    source_enable = 1'b1;
    seen_in       = '0;
    for (int n = 0; n < 40; n++) begin
      check_counter(1'b0, seen_in);
    end
    $display("TILES_IN %0d after 40 reads, %0d eot records taken", seen_in, eot_times.size());
    if (seen_in < 32'd100) begin
      fail("TILES_IN barely counted during the reads");
    end
    source_gap = 0;
    restart_engine();
    apb_check(TILES_IN, 32'hFFFFFFFF, 32'h0, "TILES_IN after rst_n");
    apb_check(STATUS, 32'h100, 32'h000, "RECORD_ERROR after rst_n");
    source_enable = 1'b0;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #1;
    random_state = 32'h2545f491 ^ (32'(seed) * 32'h9e3779b9);
    void'(random_word());
    for (int r = 0; r < KERNEL_ROWS; r++) begin
      kernel_rows[r] = '0;
    end
    $display("tb_top: test %s seed %0d clk %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": begin
        watchdog_cycles = 220000;
        test_workload();
      end
      "apb_reset_sweep": begin
        watchdog_cycles = 200000;
        test_apb_reset_sweep();
      end
      "presetn_sweep": begin
        watchdog_cycles = 120000;
        power_up        = "presetn_late";
        test_presetn_sweep();
      end
      "reset_streams": begin
        watchdog_cycles = 120000;
        power_up        = "rst_n_late";
        test_reset_streams();
      end
      "table_write_running": begin
        watchdog_cycles = 120000;
        test_table_write_running();
      end
      "kernel_word_rmw": begin
        watchdog_cycles = 80000;
        test_kernel_word_rmw();
      end
      "frame_registers": begin
        watchdog_cycles = 120000;
        test_frame_registers();
      end
      "apb_grace": begin
        watchdog_cycles = 60000;
        test_apb_grace();
      end
      "slow_sink": begin
        watchdog_cycles = 330000;
        test_slow_sink();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (expected_beats.size() != 0) begin
      fail($sformatf("%0d beats never arrived", expected_beats.size()));
    end
    if (errors == 0) begin
      $display("tb_top: %s passed at clk %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("tb_top: %s failed with %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $error("tb_top failed");
    end
    $finish;
  end

endmodule
