// ----------------------------------------------------------------------------
// tb_part.sv: partition testbench with kernel, point and credit models
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_part;

  import hge_model_pkg::*;

  // ==========================================================================
  // Clock, reset and run options
  // ==========================================================================

  real         period_ns;
  string       test_name;
  int          seed;
  int          slot;
  int          row_delay;
  int          credit_limit;
  int          sink_limit;
  int          reset_cycles;
  int          turn_delay;

  logic        clk;
  logic        rst_n;

  initial begin
    period_ns    = 0.714;
    test_name    = "workload";
    seed         = 1;
    slot         = 0;
    row_delay    = 0;
    credit_limit = 192;
    sink_limit   = 5;
    turn_delay   = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("slot=%d", slot));
    void'($value$plusargs("row_delay=%d", row_delay));
    void'($value$plusargs("credits=%d", credit_limit));
    void'($value$plusargs("sink=%d", sink_limit));
    void'($value$plusargs("turn_delay=%d", turn_delay));

    // 40 ns at the pins, seen as this many clk edges after synchronization
    reset_cycles = int'($floor(40.0 / period_ns));

    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         pt_req;
  logic         pt_valid;
  logic [28:0]  pt_data;
  logic         kr_req;
  logic [5:0]   kr_bin;
  logic [3:0]   kr_row;
  logic         kr_valid;
  logic [255:0] kr_data;
  logic         cfg_valid;
  logic [9:0]   cfg_addr;
  logic [31:0]  cfg_data;
  logic         smp_credit;
  logic         smp_valid;
  logic [31:0]  smp_data;
  logic         smp_last;
  logic         st_ready;
  logic         st_busy;
  logic         st_done;

  // scan_out is not judged. After stitching it carries the last flop of
  // each chain, which toggles in functional mode.
  logic [7:0]   scan_out;

  hge_part dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pt_req     (pt_req),
    .pt_valid   (pt_valid),
    .pt_data    (pt_data),
    .kr_req     (kr_req),
    .kr_bin     (kr_bin),
    .kr_row     (kr_row),
    .kr_valid   (kr_valid),
    .kr_data    (kr_data),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .smp_credit (smp_credit),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_last   (smp_last),
    .st_ready   (st_ready),
    .st_busy    (st_busy),
    .st_done    (st_done),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Shared state
  // ==========================================================================

  kernel_t      kernel_rows;
  table_t       tf_table;
  tile_t        model_tile;
  crop_t        model_crop;

  int unsigned  cycle;
  logic [31:0]  random_state;
  int           errors;
  int           watchdog_cycles;
  int           watchdog_extra;

  logic [28:0]  record_queue [$];
  logic [9:0]   row_queue    [$];
  int unsigned  point_due    [$];
  logic [31:0]  expected     [$];
  int           feed_delay_max;

  int           tile_records [$];
  int           records_sent;
  int           first_record_cycle [$];
  int           first_request_cycle [$];
  int           tile_first_sample;
  int           tiles_done;
  int           sample_index;
  int           samples_received;
  int           last_sample_cycle;
  int           done_cycles [$];

  int           credits_held;
  int           buffer_fill;
  int           sink_period;
  int           credit_capacity;
  bit           credits_enabled;
  bit           credits_per_tile;
  int           credits_granted;
  int           quiet_cycles;

  int           kernel_requests;
  int           request_cycles [$];
  int           first_sample_cycles [$];
  int           kernel_rows_sent;
  int           last_kernel_request;
  bit           kernel_pending;
  logic [9:0]   kernel_pending_row;
  logic [2:0]   kernel_stage_valid;
  logic [9:0]   kernel_stage_row [3];
  logic [1:0]   top_count;
  logic [3:0]   kernel_delay_valid;
  logic [9:0]   kernel_delay_row [4];

  int           reset_low_cycles;
  int           ready_wait;
  bit           ready_seen;
  bit           busy_before;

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
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  initial begin
    cycle              = 0;
    errors             = 0;
    watchdog_cycles    = 200000;
    watchdog_extra     = 0;
    random_state       = 32'h2545f491;
    rst_n              = 1'b0;
    pt_valid           = 1'b0;
    pt_data            = '0;
    kr_valid           = 1'b0;
    kr_data            = '0;
    cfg_valid          = 1'b0;
    cfg_addr           = '0;
    cfg_data           = '0;
    smp_credit         = 1'b0;
    feed_delay_max     = 0;
    sink_period        = 5;
    credit_capacity    = 192;
    credits_enabled    = 1'b0;
    credits_per_tile   = 1'b1;
    credits_granted    = 0;
    quiet_cycles       = 0;
    records_sent       = 0;
    tiles_done         = 0;
    sample_index       = 0;
    samples_received   = 0;
    last_sample_cycle  = -10;
    tile_first_sample  = 0;
    credits_held       = 0;
    buffer_fill        = 0;
    kernel_requests    = 0;
    kernel_rows_sent   = 0;
    last_kernel_request = -10;
    kernel_pending     = 1'b0;
    kernel_pending_row = '0;
    kernel_stage_valid = '0;
    kernel_delay_valid = '0;
    top_count          = '0;
    reset_low_cycles   = 0;
    ready_wait         = 0;
    ready_seen         = 1'b0;
    busy_before        = 1'b0;
  end

  // ==========================================================================
  // Kernel server
  // ==========================================================================

  // The pending register is the top's input register, so a request waits
  // 0 to 3 cycles there for its slot and kr_valid reaches the pins 4 cycles
  // after the slot: 5 to 8 cycles after kr_req.
  always @(posedge clk) begin
    logic serve;
    logic [2:0]  next_valid;
    logic        out_valid;
    logic [9:0]  out_row;

    if (!rst_n) begin
      top_count          <= '0;
      kernel_pending     <= 1'b0;
      kernel_stage_valid <= '0;
      kernel_delay_valid <= '0;
      kr_valid           <= 1'b0;
      kernel_requests    = 0;
      kernel_rows_sent   = 0;
    end else begin
      top_count <= top_count + 2'd1;
      serve = kernel_pending && (top_count == 2'(slot));

      if (kr_req) begin
        if (!ready_seen && st_ready !== 1'b1) begin
          fail("kr_req before st_ready");
        end
        if (int'(cycle) - last_kernel_request < 4) begin
          fail($sformatf("kr_req %0d cycles after the previous one", int'(cycle) - last_kernel_request));
        end
        if (kernel_pending && !serve) begin
          fail("kr_req while the previous request still waits for its slot");
        end
        if (row_queue.size() == 0) begin
          fail($sformatf("kr_req for bin %0d row %0d with no point to place", kr_bin, kr_row));
        end else begin
          if ({kr_bin, kr_row} !== row_queue[0]) begin
            fail($sformatf("kr_req for bin %0d row %0d, expected bin %0d row %0d", kr_bin, kr_row,
                           row_queue[0][9:4], row_queue[0][3:0]));
          end
          void'(row_queue.pop_front());
        end
        if (kernel_requests % 16 == 0 && starts_tile(kernel_requests / 16)) begin
          first_request_cycle.push_back(int'(cycle));
        end
        last_kernel_request = int'(cycle);
        kernel_requests++;
        request_cycles.push_back(int'(cycle));
        if (kernel_requests - kernel_rows_sent > 2) begin
          fail("more than two kernel requests open");
        end
        kernel_pending     <= 1'b1;
        kernel_pending_row <= {kr_bin, kr_row};
      end else if (serve) begin
        kernel_pending <= 1'b0;
      end

      next_valid = {kernel_stage_valid[1:0], serve};
      kernel_stage_valid  <= next_valid;
      kernel_stage_row[0] <= kernel_pending_row;
      kernel_stage_row[1] <= kernel_stage_row[0];
      kernel_stage_row[2] <= kernel_stage_row[1];

      // extra latency behind the port register, up to 12 cycles in all
      out_valid = kernel_stage_valid[2];
      out_row   = kernel_stage_row[2];
      if (row_delay > 0) begin
        kernel_delay_valid <= {kernel_delay_valid[2:0], kernel_stage_valid[2]};
        kernel_delay_row[0] <= kernel_stage_row[2];
        for (int i = 1; i < 4; i++) begin
          kernel_delay_row[i] <= kernel_delay_row[i - 1];
        end
        out_valid = kernel_delay_valid[row_delay - 1];
        out_row   = kernel_delay_row[row_delay - 1];
      end

      kr_valid <= out_valid;
      if (out_valid) begin
        kr_data <= kernel_rows[out_row];
        kernel_rows_sent++;
      end else begin
        kr_data <= {random_word(), random_word(), random_word(), random_word(),
                    random_word(), random_word(), random_word(), random_word()};
      end
    end
  end

  // ==========================================================================
  // Point feeder
  // ==========================================================================

  always @(posedge clk) begin
    pt_valid <= 1'b0;
    pt_data  <= 29'(random_word());
    if (!rst_n) begin
      point_due.delete();
      row_queue.delete();
    end else begin
      if (pt_req) begin
        if (!ready_seen && st_ready !== 1'b1) begin
          fail("pt_req before st_ready");
        end
        point_due.push_back(cycle + 1 + ((feed_delay_max > 0) ? random_range(0, feed_delay_max) : 0));
        if (point_due.size() > 4) begin
          fail("more than four point requests open");
        end
      end
      if (point_due.size() > 0 && record_queue.size() > 0) begin
        if (cycle >= point_due[0]) begin
          pt_valid <= 1'b1;
          pt_data  <= record_queue[0];
          for (int dy = 0; dy < 16; dy++) begin
            row_queue.push_back({record_queue[0][19:14], 4'(dy)});
          end
          void'(record_queue.pop_front());
          void'(point_due.pop_front());
          if (starts_tile(records_sent)) begin
            first_record_cycle.push_back(int'(cycle) + 1);
          end
          records_sent++;
        end
      end
    end
  end

  // tile index of record n of the stream since the last reset
  function automatic int tile_of_record(input int n);
    int total;
    total = 0;
    for (int t = 0; t < tile_records.size(); t++) begin
      total += tile_records[t];
      if (n < total) begin
        return t;
      end
    end
    return tile_records.size();
  endfunction

  function automatic bit starts_tile(input int n);
    return n == 0 || tile_of_record(n) != tile_of_record(n - 1);
  endfunction

  // ==========================================================================
  // Output credits and sample check
  // ==========================================================================

  // Like the top, the model may stop granting at the tile's sample count
  // and grant the next tile's credits only after smp_last.
  always @(posedge clk) begin
    smp_credit <= 1'b0;
    if (!rst_n) begin
      credits_held    <= 0;
      buffer_fill     <= 0;
      credits_granted = 0;
      quiet_cycles    = 0;
    end else begin
      int held;
      int fill;
      held = credits_held;
      fill = buffer_fill;

      if (smp_valid) begin
        if (held < 1) begin
          fail("smp_valid without a credit");
        end
        check_sample();
        held = held - 1;
        fill = fill + 1;
      end

      // sink drains one beat of four phases every sink_period cycles
      if (fill >= 4 && (cycle % sink_period) == 0) begin
        fill = fill - 4;
      end

      if (smp_valid && smp_last) begin
        credits_granted = 0;
      end
      if (smp_credit) begin
        held = held + 1;
      end
      if (credits_enabled && held + fill + 1 <= credit_capacity && ready_seen && turn_open()
          && !(credits_per_tile && credits_granted == TILE_SAMPLES)) begin
        smp_credit <= 1'b1;
        credits_granted++;
      end

      // a tile that has begun to leave must not stall with credits in hand
      if (smp_valid || sample_index % TILE_SAMPLES == 0 || held < 48) begin
        quiet_cycles = 0;
      end else begin
        quiet_cycles++;
        if (quiet_cycles == 400) begin
          fail($sformatf("tile %0d stalled after %0d samples with %0d credits in the partition",
                         sample_index / TILE_SAMPLES, sample_index % TILE_SAMPLES, held));
          $display("BENCH FAIL");
          $fatal(1, "stalled");
        end
      end

      credits_held <= held;
      buffer_fill  <= fill;
    end
  end

  // With +turn_delay=N the credits of a tile start N cycles after its first
  // record, as when the top serves earlier tiles of other partitions first.
  function automatic bit turn_open();
    if (turn_delay == 0) begin
      return 1'b1;
    end
    if (first_record_cycle.size() <= tiles_done) begin
      return 1'b0;
    end
    return int'(cycle) >= first_record_cycle[tiles_done] + turn_delay;
  endfunction

  task automatic check_sample();
    int position;
    position = sample_index % TILE_SAMPLES;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected sample %h", smp_data));
    end else begin
      logic [31:0] want;
      want = expected.pop_front();
      if ($isunknown(smp_data) || smp_data !== want) begin
        fail($sformatf("tile %0d sample x %0d y %0d: got %h, model %h", sample_index / TILE_SAMPLES,
                       CROP_FIRST + position % CROP_SIZE, CROP_FIRST + position / CROP_SIZE, smp_data, want));
      end
    end
    if (smp_last !== (position == TILE_SAMPLES - 1)) begin
      fail($sformatf("smp_last %b on sample %0d of the tile", smp_last, position));
    end
    if (st_busy !== 1'b1) begin
      fail("st_busy low while samples leave");
    end
    if (position == 0) begin
      first_sample_cycles.push_back(int'(cycle));
      tile_first_sample = int'(cycle);
    end
    if (position == TILE_SAMPLES - CROP_SIZE) begin
      check_next_splat(sample_index / TILE_SAMPLES);
    end
    if (position == TILE_SAMPLES - 1) begin
      tiles_done++;
      last_sample_cycle = int'(cycle);
    end
    sample_index++;
    samples_received++;
  endtask

  // Sample x = 8, y = 55 leaves the transform at least FFT_LATENCY + 8 cycles
  // after the first read of row 55, so the final pass's last read comes at
  // least FFT_LATENCY - 55 cycles before it. The next tile's splat starts
  // behind that read, and with its first record held its first kernel request
  // must follow within SPLAT_START cycles. FFT_LATENCY is the transform's own
  // figure and must follow it.
  localparam int FFT_LATENCY = 130;
  localparam int SPLAT_START = 24;

  function automatic void check_next_splat(input int tile);
    int latest;
    latest = int'(cycle) - (FFT_LATENCY - 55) + SPLAT_START;
    if (first_record_cycle.size() > tile + 1 && first_record_cycle[tile + 1] <= tile_first_sample) begin
      if (first_request_cycle.size() <= tile + 1) begin
        fail($sformatf("tile %0d: no kernel request by cycle %0d, its splat waits for the drain of tile %0d",
                       tile + 1, latest, tile));
      end else if (first_request_cycle[tile + 1] > latest) begin
        fail($sformatf("tile %0d: first kernel request at cycle %0d, after the splat start limit %0d",
                       tile + 1, first_request_cycle[tile + 1], latest));
      end
    end
  endfunction

  // ==========================================================================
  // Status and protocol checks
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_low_cycles <= reset_low_cycles + 1;
      ready_wait       <= 0;
      ready_seen       <= 1'b0;
      busy_before      <= 1'b0;
      if (reset_low_cycles >= 3) begin
        if (st_ready !== 1'b0 || st_busy !== 1'b0 || st_done !== 1'b0) begin
          fail($sformatf("status not cleared in reset: ready %b busy %b done %b", st_ready, st_busy, st_done));
        end
        if (pt_req !== 1'b0 || kr_req !== 1'b0 || smp_valid !== 1'b0) begin
          fail($sformatf("request in reset: pt_req %b kr_req %b smp_valid %b", pt_req, kr_req, smp_valid));
        end
      end
    end else begin
      reset_low_cycles <= 0;

      // no control output unknown once reset has acted
      if ($isunknown({pt_req, kr_req, smp_valid, st_ready, st_busy, st_done})) begin
        fail("unknown control output after reset");
      end
      if (kr_req === 1'b1 && $isunknown({kr_bin, kr_row})) begin
        fail("unknown kernel request address");
      end
      if (pt_req === 1'b1 || smp_valid === 1'b1) begin
        if (!ready_seen && st_ready !== 1'b1) begin
          fail("request before st_ready");
        end
      end

      if (st_ready === 1'b1) begin
        ready_seen <= 1'b1;
      end else begin
        ready_wait <= ready_wait + 1;
        if (ready_seen) begin
          fail("st_ready fell outside reset");
        end
        if (ready_wait == 200) begin
          fail("st_ready not high 200 cycles after reset");
        end
      end

      // st_done is the cycle after smp_last, and only then
      if (st_done === 1'b1) begin
        done_cycles.push_back(int'(cycle));
      end
      if ((st_done === 1'b1) != (last_sample_cycle == int'(cycle) - 1)) begin
        fail($sformatf("st_done %b, last sample at cycle %0d", st_done, last_sample_cycle));
      end

      // once risen for a tile, st_busy falls only in the cycle after smp_last
      if (busy_before && st_busy === 1'b0 && last_sample_cycle != int'(cycle) - 1) begin
        fail("st_busy fell while its tile was still in the partition");
      end
      busy_before <= (st_busy === 1'b1);

      check_busy();
    end
  end

  // st_busy follows the first record of a tile (within 4 cycles) and falls
  // the cycle after smp_last unless the next tile has begun.
  task automatic check_busy();
    int started_early;
    int started_any;
    started_early = 0;
    for (int t = 0; t < first_record_cycle.size(); t++) begin
      if (first_record_cycle[t] <= int'(cycle) - 4) begin
        started_early++;
      end
    end
    started_any = first_record_cycle.size();
    if (started_early > tiles_done && st_busy !== 1'b1) begin
      fail("st_busy low while a tile is in the partition");
    end
    if (started_any == tiles_done && last_sample_cycle <= int'(cycle) - 1 && st_busy !== 1'b0) begin
      fail("st_busy high with no tile in the partition");
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (int'(cycle) >= watchdog_cycles + watchdog_extra) begin
      $display("ERROR: watchdog at cycle %0d, %0d samples received, %0d expected left, %0d credits held",
               cycle, samples_received, expected.size(), credits_held);
      $display("BENCH FAIL");
      $fatal(1, "watchdog");
    end
  end

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  function automatic logic [28:0] make_record(input int tile_x, input int tile_y, input int bin,
                                              input int amp, input bit eot);
    return {eot, 8'(amp), 6'(bin), 7'(tile_y + 16), 7'(tile_x + 16)};
  endfunction

  function automatic void random_kernel(input int bin, input int low, input int high);
    for (int dy = 0; dy < 16; dy++) begin
      for (int dx = 0; dx < 16; dx++) begin
        kernel_rows[bin * 16 + dy][16 * dx +: 16] = {8'(random_range(low, high)), 8'(random_range(low, high))};
      end
    end
  endfunction

  // Kernel rows the tests never use hold noise, so a wrong row shows.
  function automatic void fill_kernels();
    for (int r = 0; r < KERNEL_ROWS; r++) begin
      kernel_rows[r] = {random_word(), random_word(), random_word(), random_word(),
                        random_word(), random_word(), random_word(), random_word()};
    end
  endfunction

  function automatic logic [31:0] phase_factor(input real phase, input real gain);
    int re;
    int im;
    re = int'($floor(gain * 16384.0 * $cos(phase) + 0.5));
    im = int'($floor(gain * 16384.0 * $sin(phase) + 0.5));
    return {16'(im), 16'(re)};
  endfunction

  function automatic void identity_table();
    for (int n = 0; n < TABLE_WORDS; n++) begin
      tf_table[n] = {16'h0000, 16'h4000};
    end
  endfunction

  // propagation-like phase factors with some gain spread
  function automatic void random_table();
    for (int n = 0; n < TABLE_WORDS; n++) begin
      tf_table[n] = phase_factor(6.2831853 * real'(random_word() % 1024) / 1024.0,
                                 0.5 + real'(random_word() % 1000) / 1000.0);
    end
  endfunction

  // Appends one tile to the stream and its expected samples to the queue.
  task automatic add_tile(input logic [28:0] records [$]);
    queue_tile(records);
    expect_tile(records);
  endtask

  function automatic void queue_tile(input logic [28:0] records [$]);
    for (int n = 0; n < records.size(); n++) begin
      records[n][28] = (n == records.size() - 1);
      record_queue.push_back(records[n]);
    end
    tile_records.push_back(records.size());
  endfunction

  // expected samples from the table as it stands now
  function automatic void expect_tile(input logic [28:0] records [$]);
    clear_tile(model_tile);
    for (int n = 0; n < records.size(); n++) begin
      splat_point(model_tile, kernel_rows, records[n]);
    end
    run_pass(model_tile, tf_table, model_crop);
    for (int i = 0; i < TILE_SAMPLES; i++) begin
      expected.push_back(model_crop[i]);
    end
  endfunction

  // Tasks change inputs a moment after the clock edge, as a register would,
  // so that no simulator lets the design see them at the launching edge.
  task automatic drive_delay();
    #(period_ns / 8.0);
  endtask

  task automatic reset_for(input int cycles);
    @(posedge clk);
    drive_delay();
    rst_n <= 1'b0;
    repeat (cycles) @(posedge clk);
    drive_delay();
    rst_n <= 1'b1;
  endtask

  task automatic wait_ready();
    @(posedge clk);
    while (st_ready !== 1'b1) begin
      @(posedge clk);
    end
  endtask

  // one table write a cycle, starting in the cycle after st_ready is seen
  task automatic write_table();
    for (int n = 0; n < TABLE_WORDS; n++) begin
      drive_delay();
      cfg_valid <= 1'b1;
      cfg_addr  <= 10'(n);
      cfg_data  <= tf_table[n];
      @(posedge clk);
    end
    drive_delay();
    cfg_valid <= 1'b0;
    cfg_addr  <= 10'(random_word());
    cfg_data  <= random_word();
  endtask

  task automatic write_entry(input int n, input logic [31:0] value);
    tf_table[n] = value;
    drive_delay();
    cfg_valid <= 1'b1;
    cfg_addr  <= 10'(n);
    cfg_data  <= value;
    @(posedge clk);
    drive_delay();
    cfg_valid <= 1'b0;
    cfg_addr  <= 10'(random_word());
    cfg_data  <= random_word();
  endtask

  task automatic next_cycle();
    @(posedge clk);
    drive_delay();
  endtask

  // Writes one entry in every cycle in which st_busy is low at the pins, from
  // the current cycle until st_busy rises, taking the entries in turn. Each
  // write turns the old factor by a quarter, so a lost write always shows.
  task automatic write_while_idle(input int entries [$], output int writes);
    int          n;
    logic [31:0] value;
    writes = 0;
    while (st_busy === 1'b0) begin
      n     = entries[writes % entries.size()];
      value = {tf_table[n][15:0], 16'(-int'($signed(tf_table[n][31:16])))};
      tf_table[n] = value;
      cfg_valid <= 1'b1;
      cfg_addr  <= 10'(n);
      cfg_data  <= value;
      writes++;
      next_cycle();
    end
    cfg_valid <= 1'b0;
    cfg_addr  <= 10'(random_word());
    cfg_data  <= random_word();
  endtask

  // Returns mid-cycle, in the cycle of the first sample of the last row of
  // the tile that is leaving. That row leaves in 48 consecutive cycles.
  task automatic wait_last_row();
    do begin
      next_cycle();
    end while (!(smp_valid === 1'b1 && sample_index % TILE_SAMPLES == TILE_SAMPLES - CROP_SIZE));
  endtask

  task automatic wait_drained(input int tiles);
    while (tiles_done < tiles) begin
      @(posedge clk);
    end
    repeat (40) @(posedge clk);
  endtask

  task automatic start(input bit identity);
    if (identity) begin
      identity_table();
    end else begin
      random_table();
    end
    reset_for(reset_cycles);
    wait_ready();
    write_table();
    credits_enabled = 1'b1;
  endtask

  function automatic void clear_stream();
    record_queue.delete();
    expected.delete();
    tile_records.delete();
    first_record_cycle.delete();
    first_request_cycle.delete();
    records_sent     = 0;
    tiles_done       = 0;
    sample_index     = 0;
    last_sample_cycle = -10;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_splat_single();
    logic [28:0] records [$];
    random_kernel(3, -128, 127);
    random_kernel(40, -128, 127);
    start(1'b1);

    records = {make_record(32, 32, 3, 200, 1'b1)};
    add_tile(records);
    records = {make_record(0, 0, 40, 255, 1'b0), make_record(63, 0, 40, 129, 1'b0),
               make_record(0, 63, 40, 77, 1'b0), make_record(63, 63, 40, 255, 1'b1)};
    add_tile(records);
    wait_drained(2);
  endtask

  task automatic test_splat_window_edges();
    logic [28:0] records [$];
    random_kernel(7, -128, 127);
    random_kernel(8, -128, 127);
    credits_per_tile = 1'b0;
    start(1'b0);

    records = {make_record(-1, 32, 7, 255, 1'b0), make_record(-8, 20, 7, 180, 1'b0),
               make_record(64, 40, 7, 255, 1'b0), make_record(71, 12, 8, 140, 1'b0),
               make_record(-1, -1, 8, 90, 1'b0), make_record(64, 64, 7, 250, 1'b1)};
    add_tile(records);
    records = {make_record(32, -1, 8, 255, 1'b0), make_record(20, -8, 7, 200, 1'b0),
               make_record(40, 64, 8, 255, 1'b0), make_record(12, 71, 7, 160, 1'b0),
               make_record(-8, 71, 8, 220, 1'b0), make_record(71, -8, 7, 255, 1'b1)};
    add_tile(records);
    wait_drained(2);
  endtask

  // Each step moves the next point so that one of its first placements hits
  // samples that one of the previous point's last placements wrote 1 to 4
  // cycles before, and the large taps drive the sums into saturation.
  task automatic test_overlap_order();
    logic [28:0] records [$];
    int x;
    int y;
    int bin;
    random_kernel(10, 100, 127);
    random_kernel(11, -128, -100);
    random_kernel(12, -128, 127);
    credits_per_tile = 1'b0;
    start(1'b0);

    x = 40;
    y = 40;
    for (int n = 0; n < 48; n++) begin
      case (random_range(0, 5))
        0: begin x = x - 16; y = y - 16; end
        1: begin y = y - 16; end
        2: begin x = x - 16; y = y + 15; end
        3: begin y = y + 15; end
        default: begin end
      endcase
      if (x < 0 || x > 63 || y < 0 || y > 63) begin
        x = random_range(24, 48);
        y = random_range(24, 48);
      end
      if (n < 24) begin
        bin = (random_range(0, 3) == 0) ? 12 : 10;
      end else begin
        bin = (random_range(0, 3) == 0) ? 12 : 11;
      end
      records.push_back(make_record(x, y, bin, random_range(200, 255), 1'b0));
    end
    add_tile(records);

    // the same points stacked on one position
    records.delete();
    for (int n = 0; n < 24; n++) begin
      records.push_back(make_record(30, 33, (n < 18) ? 10 : 11, 255, 1'b0));
    end
    add_tile(records);
    wait_drained(2);
  endtask

  task automatic test_back_to_back();
    logic [28:0] records [$];
    random_kernel(5, -128, 127);
    random_kernel(6, -128, 127);
    feed_delay_max = 3;
    start(1'b0);

    for (int t = 0; t < 3; t++) begin
      records.delete();
      for (int n = 0; n < 8; n++) begin
        records.push_back(make_record(random_range(0, 20) + 21 * t, random_range(-16, 79) ,
                                      (t == 1) ? 6 : 5, random_range(1, 255), 1'b0));
      end
      add_tile(records);
    end

    // empty tile: one record with amplitude 0
    records = {make_record(random_range(-16, 79), random_range(-16, 79), 5, 0, 1'b1)};
    add_tile(records);
    wait_drained(4);
  endtask

  task automatic test_reset_mid_splat();
    logic [28:0] records [$];
    random_kernel(20, -128, 127);
    random_kernel(21, -128, 127);
    start(1'b0);

    for (int n = 0; n < 60; n++) begin
      records.push_back(make_record(random_range(-16, 79), random_range(-16, 79), 20,
                                    random_range(1, 255), 1'b0));
    end
    add_tile(records);

    // reset once 20 records are in and rows are flowing
    while (records_sent < 20 || kernel_rows_sent == 0) begin
      @(posedge clk);
    end
    repeat (random_range(0, 7)) @(posedge clk);
    if (samples_received != 0) begin
      fail("samples before the end of the splat");
    end
    credits_enabled = 1'b0;
    reset_for(reset_cycles);
    clear_stream();

    // first access in the first cycle that st_ready allows
    wait_ready();
    write_entry(5, phase_factor(1.0, 0.9));
    credits_enabled = 1'b1;
    records.delete();
    for (int n = 0; n < 12; n++) begin
      records.push_back(make_record(random_range(0, 63), random_range(0, 63), 21,
                                    random_range(1, 255), 1'b0));
    end
    add_tile(records);
    wait_drained(1);
  endtask

  // The reset comes while the FFT streams a line of one of the first three
  // passes, so every pipeline stage holds valid samples. The second reset
  // lasts 4 cycles, which is what the top's 40 ns minimum gives with a 10 ns
  // clock and what a tester may drive in test mode, so no control flop may
  // rely on a long reset to flush its pipeline.
  task automatic test_reset_mid_pass();
    logic [28:0] records [$];
    int          reset_lengths [2];
    reset_lengths = '{reset_cycles, 4};
    random_kernel(22, -128, 127);
    random_kernel(23, -128, 127);
    start(1'b0);

    foreach (reset_lengths[i]) begin
      records.delete();
      for (int n = 0; n < 10; n++) begin
        records.push_back(make_record(random_range(-16, 79), random_range(-16, 79), 22,
                                      random_range(1, 255), 1'b0));
      end
      add_tile(records);
      while (records_sent < 10) begin
        @(posedge clk);
      end
      repeat (random_range(1500, 12000)) @(posedge clk);
      if (sample_index != 0) begin
        fail("samples before the final pass");
      end
      credits_enabled = 1'b0;
      reset_for(reset_lengths[i]);
      clear_stream();

      wait_ready();
      credits_enabled = 1'b1;
      records.delete();
      for (int n = 0; n < 12; n++) begin
        records.push_back(make_record(random_range(-16, 79), random_range(-16, 79), 23,
                                      random_range(1, 255), 1'b0));
      end
      add_tile(records);
      wait_drained(1);
      clear_stream();
    end
  endtask

  // Only points whose kernel is cut by the tile edge carry energy at
  // kx = 32 or ky = 32, so the grid reaches both edges. Its amplitudes slope
  // because a symmetric grid cancels that energy again.
  task automatic test_nyquist();
    logic [28:0] records [$];
    line_t line;
    real energy;
    for (int dy = 0; dy < 16; dy++) begin
      for (int dx = 0; dx < 16; dx++) begin
        kernel_rows[30 * 16 + dy][16 * dx +: 16] = ((dx + dy) % 2 == 0) ? {8'(40), 8'(100 + dx)}
                                                                        : {8'(-40), 8'(-100 - dy)};
      end
    end
    credits_per_tile = 1'b0;
    start(1'b0);

    for (int gy = 0; gy <= 8; gy++) begin
      for (int gx = 0; gx <= 8; gx++) begin
        if ((gx + gy) % 2 == 0) begin
          records.push_back(make_record(8 * gx, 8 * gy, 30, 120 + 15 * gx - 4 * gy, 1'b0));
        end
      end
    end

    // the test is void unless the spectrum has energy on the band limit
    clear_tile(model_tile);
    for (int n = 0; n < records.size(); n++) begin
      splat_point(model_tile, kernel_rows, records[n]);
    end
    for (int y = 0; y < TILE; y++) begin
      for (int x = 0; x < TILE; x++) begin
        line[x] = model_tile[y][x];
      end
      line = fft64(line, 1'b0);
      for (int x = 0; x < TILE; x++) begin
        model_tile[y][x] = line[x];
      end
    end
    energy = 0.0;
    for (int kx = 0; kx < TILE; kx++) begin
      for (int y = 0; y < TILE; y++) begin
        line[y] = model_tile[y][kx];
      end
      line = fft64(line, 1'b0);
      for (int ky = 0; ky < TILE; ky++) begin
        if (kx == 32 || ky == 32) begin
          energy += $sqrt(real'(sample_i(line[ky])) ** 2 + real'(sample_q(line[ky])) ** 2);
        end
      end
    end
    $display("band-limit magnitude sum %0.0f", energy);
    if (energy < 1000.0) begin
      fail("checkerboard gives no energy at kx = 32 or ky = 32");
    end

    add_tile(records);
    wait_drained(1);
  endtask

  // Table writes must be taken in every cycle in which st_busy is low at the
  // pins, up to and including the last one before st_busy rises for the next
  // tile, and the next tile must use them. The first tile starts on an idle
  // partition. The next tiles' first records arrive in the cycle of smp_last,
  // which leaves st_busy low for one cycle, and in the cycle after it.
  task automatic test_table_write_edges();
    logic [28:0] records [$];
    int          entries [$];
    int          writes;
    int          tile;
    random_kernel(9, -128, 127);
    random_kernel(13, -128, 127);
    start(1'b0);

    // idle partition, writes from the cycle of the first record on
    repeat (40) next_cycle();
    records = {make_record(48, 48, 9, 255, 1'b1)};
    queue_tile(records);
    while (pt_valid !== 1'b1) begin
      next_cycle();
    end
    entries = {0, 33};
    write_while_idle(entries, writes);
    if (writes < 2) begin
      fail($sformatf("st_busy rose %0d cycles after the first record of tile 0", writes));
    end
    expect_tile(records);

    // first record 0 or 1 cycles after smp_last, writes from the cycle after smp_last
    for (int offset = 0; offset < 2; offset++) begin
      tile = tile_records.size();
      records.delete();
      for (int n = 0; n <= 2 * offset; n++) begin
        records.push_back(make_record(random_range(0, 63), random_range(0, 63), (n == 0) ? 13 : 9,
                                      random_range(128, 255), 1'b0));
      end
      wait_last_row();
      repeat (CROP_SIZE - 2 + offset) next_cycle();
      queue_tile(records);
      repeat (2 - offset) next_cycle();
      if (offset == 0) begin
        entries = {65};
      end else begin
        entries = {1, 32};
      end
      write_while_idle(entries, writes);
      if (first_record_cycle.size() != tile + 1 || first_record_cycle[tile] - last_sample_cycle != offset) begin
        fail($sformatf("first record of tile %0d not %0d cycles after smp_last", tile, offset));
      end
      if (writes == 0) begin
        fail($sformatf("st_busy did not fall between tiles %0d and %0d", tile - 1, tile));
      end
      expect_tile(records);
    end
    wait_drained(3);
  endtask

  task automatic test_workload();
    logic [28:0] records [$];
    int tiles;
    int interval;
    tiles = 3;
    random_kernel(1, -128, 127);
    random_kernel(2, -128, 127);
    random_kernel(3, -128, 127);
    start(1'b0);

    for (int t = 0; t < tiles; t++) begin
      records.delete();
      for (int n = 0; n < 270; n++) begin
        records.push_back(make_record(random_range(-16, 79), random_range(-16, 79), random_range(1, 3),
                                      random_range(0, 255), 1'b0));
      end
      add_tile(records);
    end
    wait_drained(tiles);

    interval = (done_cycles[tiles - 1] - done_cycles[0]) / (tiles - 1);
    for (int t = 0; t < tiles; t++) begin
      $display("tile %0d: rows %0d from cycle %0d to %0d, first sample %0d, done %0d", t, 270 * 16,
               request_cycles[t * 4320], request_cycles[t * 4320 + 4319], first_sample_cycles[t], done_cycles[t]);
    end
    $display("FIGURE points_per_tile 270");
    $display("FIGURE part_tile_cycles %0d", interval);
    if (interval > 33816) begin
      fail($sformatf("%0d cycles a tile against the budget of 33816", interval));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    @(posedge clk);
    random_state = 32'h2545f491 ^ (32'(seed) * 32'h9e3779b9);
    void'(random_word());
    fill_kernels();
    if (row_delay < 0 || row_delay > 4) begin
      fail($sformatf("row_delay %0d outside 0 to 4", row_delay));
      row_delay = 0;
    end
    if (credit_limit < 48 || credit_limit > 192 || sink_limit < 1) begin
      fail($sformatf("credits %0d outside 48 to 192 or sink %0d below 1", credit_limit, sink_limit));
      credit_limit = 192;
      sink_limit   = 5;
    end
    credit_capacity = credit_limit;
    sink_period     = sink_limit;

    // a slow sink or few credits stretch every final pass row
    if (sink_limit > 5 || credit_limit < 192) begin
      watchdog_extra = 4 * 48 * (12 * sink_limit + 200);
    end
    if (turn_delay < 0 || turn_delay > 40000) begin
      fail($sformatf("turn_delay %0d outside 0 to 40000", turn_delay));
      turn_delay = 0;
    end
    watchdog_extra += turn_delay;
    $display("tb_part: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "splat_single":       begin watchdog_cycles = 60000;  test_splat_single();       end
      "splat_window_edges": begin watchdog_cycles = 60000;  test_splat_window_edges(); end
      "overlap_order":      begin watchdog_cycles = 60000;  test_overlap_order();      end
      "back_to_back":       begin watchdog_cycles = 100000; test_back_to_back();       end
      "reset_mid_splat":    begin watchdog_cycles = 40000;  test_reset_mid_splat();    end
      "reset_mid_pass":     begin watchdog_cycles = 90000;  test_reset_mid_pass();     end
      "nyquist":            begin watchdog_cycles = 40000;  test_nyquist();            end
      "table_write_edges":  begin watchdog_cycles = 80000;  test_table_write_edges();  end
      "workload":           begin watchdog_cycles = 130000; test_workload();           end
      default:              fail($sformatf("unknown test %s", test_name));
    endcase

    if (expected.size() != 0 || record_queue.size() != 0) begin
      fail($sformatf("%0d samples and %0d records left over", expected.size(), record_queue.size()));
    end
    if (errors == 0) begin
      $display("tb_part: %s passed at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("tb_part: %s failed with %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $error("tb_part failed");
    end
    $finish;
  end

endmodule
