// ----------------------------------------------------------------------------
// apb_m2.sv: APB crossing against its idle hold_addr[8] mutant
// ----------------------------------------------------------------------------

module apb_m2 (
  input  logic        step,
  input  logic        pclk,
  input  logic        prst_n,
  input  logic [15:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cross_rst_n,
  input  logic        cmd_done,
  input  logic [31:0] cmd_rdata,
  input  logic        cmd_error
);

  localparam logic [2:0] P_IDLE  = 3'd0;
  localparam logic [2:0] P_START = 3'd1;
  localparam logic [2:0] P_WAIT  = 3'd2;
  localparam logic [2:0] P_GRACE = 3'd3;
  localparam logic [2:0] P_CHECK = 3'd4;
  localparam logic [2:0] P_DONE  = 3'd5;

  logic [31:0] gold_prdata;
  logic        gold_pready;
  logic        gold_pslverr;
  logic        gold_cmd_valid;
  logic        gold_cmd_write;
  logic [13:0] gold_cmd_addr;
  logic [31:0] gold_cmd_wdata;
  logic [31:0] mutant_prdata;
  logic        mutant_pready;
  logic        mutant_pslverr;
  logic        mutant_cmd_valid;
  logic        mutant_cmd_write;
  logic [13:0] mutant_cmd_addr;
  logic [31:0] mutant_cmd_wdata;

  hge_apb gold (
    .pclk        (pclk),
    .prst_n      (prst_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (gold_prdata),
    .apb_pready  (gold_pready),
    .apb_pslverr (gold_pslverr),
    .clk         (clk),
    .rst_n       (rst_n),
    .cross_rst_n (cross_rst_n),
    .cmd_valid   (gold_cmd_valid),
    .cmd_write   (gold_cmd_write),
    .cmd_addr    (gold_cmd_addr),
    .cmd_wdata   (gold_cmd_wdata),
    .cmd_done    (cmd_done),
    .cmd_rdata   (cmd_rdata),
    .cmd_error   (cmd_error)
  );

  hge_apb_m2 mutant (
    .pclk        (pclk),
    .prst_n      (prst_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (mutant_prdata),
    .apb_pready  (mutant_pready),
    .apb_pslverr (mutant_pslverr),
    .clk         (clk),
    .rst_n       (rst_n),
    .cross_rst_n (cross_rst_n),
    .cmd_valid   (mutant_cmd_valid),
    .cmd_write   (mutant_cmd_write),
    .cmd_addr    (mutant_cmd_addr),
    .cmd_wdata   (mutant_cmd_wdata),
    .cmd_done    (cmd_done),
    .cmd_rdata   (cmd_rdata),
    .cmd_error   (cmd_error)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // step is the solver's own time step. clk and pclk never rise together,
  // and clk rises at least 3 times in every pclk period, far below the 14 of
  // 1.4 GHz against 100 MHz.
  logic       clk_last;
  logic       pclk_last;
  logic       clk_rise;
  logic       pclk_rise;
  logic [1:0] clk_rises;
  logic [1:0] low_rises;
  logic [1:0] clk_rises_now;
  logic [1:0] low_rises_now;

  initial clk_last  = 1'b0;
  initial pclk_last = 1'b0;
  initial clk_rises = 2'd0;
  initial low_rises = 2'd0;

  assign clk_rise  = clk && !clk_last;
  assign pclk_rise = pclk && !pclk_last;

  // A register shows its new value in the step in which its clock rises, so
  // the counts include the current step: clk rises since the last pclk rise,
  // and clk rises that sampled the request low.
  always_comb begin
    clk_rises_now = clk_rises;
    if (pclk_rise) begin
      clk_rises_now = 2'd0;
    end else if (clk_rise && clk_rises != 2'd3) begin
      clk_rises_now = clk_rises + 2'd1;
    end
    low_rises_now = low_rises;
    if (gold.request) begin
      low_rises_now = 2'd0;
    end else if (clk_rise && low_rises != 2'd3) begin
      low_rises_now = low_rises + 2'd1;
    end
  end

  always_ff @(posedge step) begin
    clk_last  <= clk;
    pclk_last <= pclk;
    clk_rises <= clk_rises_now;
    low_rises <= low_rises_now;
  end

  always_comb begin
    assume (!(clk_rise && pclk_rise));
    if (pclk_rise) begin
      assume (clk_rises == 2'd3);
    end
  end

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  always_comb begin
    assert (mutant_prdata == gold_prdata);
    assert (mutant_pready == gold_pready);
    assert (mutant_pslverr == gold_pslverr);
    assert (mutant_cmd_valid == gold_cmd_valid);
    assert (mutant_cmd_write == gold_cmd_write);
    assert (mutant_cmd_addr == gold_cmd_addr);
    assert (mutant_cmd_wdata == gold_cmd_wdata);
  end

  // --------------------------------------------------------------------------
  // Strengthening for the induction
  // --------------------------------------------------------------------------

  // The mutant forces hold_addr[8] only in P_IDLE without psel. The request
  // is then low and has been since before the last pclk edge, so the clk
  // side, which loads the address only on a request that it sees high after
  // seeing it low, loads nothing until the next setup cycle reloads the bit.
  logic differ;

  assign differ = mutant.hold_addr[8] != gold.hold_addr[8];

  always_comb begin
    assert (gold.apb_state <= P_DONE);
    assert (gold.request == (gold.apb_state == P_WAIT || gold.apb_state == P_GRACE));
    if (gold.apb_state == P_IDLE) begin
      assert (low_rises_now >= clk_rises_now);
    end
    if (low_rises_now >= 2'd1 && gold.u_request_sync.meta) begin
      assert (gold.u_request_sync.q && !gold.seen_low);
    end
    if (low_rises_now >= 2'd2 && gold.u_request_sync.q) begin
      assert (!gold.seen_low);
    end
    if (differ) begin
      assert (gold.apb_state == P_IDLE);
      assert (low_rises_now >= 2'd2);
    end
  end

  always_comb begin
    assert (mutant.apb_state == gold.apb_state);
    assert (mutant.request == gold.request);
    assert (mutant.hold_write == gold.hold_write);
    assert (mutant.hold_addr[13:9] == gold.hold_addr[13:9]);
    assert (mutant.hold_addr[7:0] == gold.hold_addr[7:0]);
    assert (mutant.hold_wdata == gold.hold_wdata);
    assert (mutant.check_count == gold.check_count);
    assert (mutant.check_error == gold.check_error);
    assert (mutant.answer_data == gold.answer_data);
    assert (mutant.u_acknowledge_sync.meta == gold.u_acknowledge_sync.meta);
    assert (mutant.u_acknowledge_sync.q == gold.u_acknowledge_sync.q);
    assert (mutant.u_refuse_sync.meta == gold.u_refuse_sync.meta);
    assert (mutant.u_refuse_sync.q == gold.u_refuse_sync.q);
    assert (mutant.u_clk_alive_sync.meta == gold.u_clk_alive_sync.meta);
    assert (mutant.u_clk_alive_sync.q == gold.u_clk_alive_sync.q);
    assert (mutant.u_request_sync.meta == gold.u_request_sync.meta);
    assert (mutant.u_request_sync.q == gold.u_request_sync.q);
    assert (mutant.clk_alive == gold.clk_alive);
    assert (mutant.seen_low == gold.seen_low);
    assert (mutant.busy == gold.busy);
    assert (mutant.acknowledge == gold.acknowledge);
    assert (mutant.refuse == gold.refuse);
    assert (mutant.result_data == gold.result_data);
  end

endmodule
