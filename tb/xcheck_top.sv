// ----------------------------------------------------------------------------
// xcheck_top.sv: no unknown control output after reset
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module xcheck_top;

  localparam int CLK_HALF_PS   = 357;
  localparam int PCLK_HALF_PS  = 5000;
  localparam time RESET_PS     = 40000;
  localparam int IDLE_CYCLES   = 400;
  localparam int REPORT_LIMIT  = 8;

  // ----------------------------------------------------------------------------
  // Clocks, resets and idle inputs
  // ----------------------------------------------------------------------------

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_HALF_PS) clk = ~clk;
  always #(PCLK_HALF_PS) pclk = ~pclk;

  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [35:0] scan_out;

  hge_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
    .apb_paddr     (16'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (36'd0),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Control outputs
  // ----------------------------------------------------------------------------

  // Top-level ports first, then each partition's control outputs, which the
  // top consumes at its own registers.
  localparam int PART_SIGNALS = 7;

  function automatic logic [PART_SIGNALS-1:0] part_controls(int index);
    case (index)
      0: return {dut.u_part0.st_ready, dut.u_part0.st_busy, dut.u_part0.st_done, dut.u_part0.pt_req,
                 dut.u_part0.kr_req, dut.u_part0.smp_valid, dut.u_part0.smp_last};
      1: return {dut.u_part1.st_ready, dut.u_part1.st_busy, dut.u_part1.st_done, dut.u_part1.pt_req,
                 dut.u_part1.kr_req, dut.u_part1.smp_valid, dut.u_part1.smp_last};
      2: return {dut.u_part2.st_ready, dut.u_part2.st_busy, dut.u_part2.st_done, dut.u_part2.pt_req,
                 dut.u_part2.kr_req, dut.u_part2.smp_valid, dut.u_part2.smp_last};
      default: return {dut.u_part3.st_ready, dut.u_part3.st_busy, dut.u_part3.st_done, dut.u_part3.pt_req,
                 dut.u_part3.kr_req, dut.u_part3.smp_valid, dut.u_part3.smp_last};
    endcase
  endfunction

  localparam string PART_NAMES [PART_SIGNALS] = '{"st_ready", "st_busy", "st_done", "pt_req", "kr_req",
                                                  "smp_valid", "smp_last"};

  int unknowns = 0;
  int checks   = 0;

  task automatic expect_known(string name, logic value);
    checks++;
    if ($isunknown(value)) begin
      if (unknowns < REPORT_LIMIT) begin
        $display("FAIL: %s is %b at %0t ps, %0t ps after reset", name, value, $time, $time - RESET_PS);
      end
      unknowns++;
    end
  endtask

  task automatic check_outputs();
    logic [PART_SIGNALS-1:0] controls;
    expect_known("s_axis_tready", s_axis_tready);
    expect_known("m_axis_tvalid", m_axis_tvalid);
    expect_known("m_axis_tlast", m_axis_tlast);
    expect_known("apb_pready", apb_pready);
    expect_known("apb_pslverr", apb_pslverr);
    for (int bit_index = 0; bit_index < 36; bit_index++) begin
      expect_known($sformatf("scan_out[%0d]", bit_index), scan_out[bit_index]);
    end
    for (int part = 0; part < 4; part++) begin
      controls = part_controls(part);
      for (int signal = 0; signal < PART_SIGNALS; signal++) begin
        expect_known($sformatf("u_part%0d.%s", part, PART_NAMES[signal]),
                     controls[PART_SIGNALS - 1 - signal]);
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  // Both resets are held for the minimum length and released together, away
  // from both clocks' edges. Outputs are sampled on falling clk edges from then on.
  initial begin
    #(RESET_PS);
    rst_n   = 1'b1;
    presetn = 1'b1;
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs();
    end
    $display("%0d output samples over %0d idle cycles, %0d unknown", checks, IDLE_CYCLES, unknowns);
    if (unknowns != 0) begin
      $error("control outputs unknown after reset");
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
