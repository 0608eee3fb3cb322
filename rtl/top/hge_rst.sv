// ----------------------------------------------------------------------------
// hge_rst.sv: reset synchronizers and reset pipelines
// ----------------------------------------------------------------------------

module hge_rst (
  input  logic       clk,
  input  logic       pclk,
  input  logic       rst_n,
  input  logic       presetn,
  input  logic       test_mode,
  output logic       clk_port_rst_n,
  output logic [6:0] clk_core_rst_n,
  output logic       clk_cross_rst_n,
  output logic [3:0] part_rst_n,
  output logic       pclk_core_rst_n
);

  // cycles of clk reset before the crossing's clk side is cleared
  localparam int CROSS_DELAY = 40;

  // ---------------------------------------------------------------------------
  // clk domain
  // ---------------------------------------------------------------------------

  logic                   clk_sync_rst_n;
  logic [1:0]             clk_stage_rst_n;
  logic [6:0]             clk_core_stage_rst_n;
  logic [3:0]             part_stage_rst_n;
  logic [CROSS_DELAY-1:0] cross_delay;
  logic                   cross_stage_rst_n;

  // Assertion and release both pass two flops, so no flop sees the pin directly.
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_clk_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (clk_sync_rst_n)
  );

  // reset pipeline
  always_ff @(posedge clk) begin
    if (!clk_sync_rst_n) begin
      clk_stage_rst_n <= '0;
    end else begin
      clk_stage_rst_n <= {clk_stage_rst_n[0], 1'b1};
    end
  end

  // The core reset leaves from one register for each region of the spine,
  // all loaded in the same cycle, so that no reset net spans the die.
  always_ff @(posedge clk) begin
    if (!clk_stage_rst_n[1]) begin
      clk_core_stage_rst_n <= '0;
      part_stage_rst_n     <= '0;
    end else begin
      clk_core_stage_rst_n <= '1;
      part_stage_rst_n     <= '1;
    end
  end

  // The crossing's clk side is cleared late in a reset, so that an acknowledge
  // raised just before the reset still reaches pclk. It leaves reset with the core.
  always_ff @(posedge clk) begin
    if (!clk_stage_rst_n[1]) begin
      cross_delay       <= {cross_delay[CROSS_DELAY-2:0], 1'b0};
      cross_stage_rst_n <= cross_delay[CROSS_DELAY-1];
    end else begin
      cross_delay       <= '1;
      cross_stage_rst_n <= 1'b1;
    end
  end

  // test-mode bypass

  // Port flops and commit gates take the synchronizer output, two cycles ahead of the core.
  rst_bypass u_port_bypass (
    .test_mode  (test_mode),
    .pin_rst_n  (rst_n),
    .sync_rst_n (clk_sync_rst_n),
    .rst_n      (clk_port_rst_n)
  );

  for (genvar region = 0; region < 7; region++) begin : g_core_bypass
    rst_bypass u_bypass (
      .test_mode  (test_mode),
      .pin_rst_n  (rst_n),
      .sync_rst_n (clk_core_stage_rst_n[region]),
      .rst_n      (clk_core_rst_n[region])
    );
  end

  rst_bypass u_cross_bypass (
    .test_mode  (test_mode),
    .pin_rst_n  (rst_n),
    .sync_rst_n (cross_stage_rst_n),
    .rst_n      (clk_cross_rst_n)
  );

  for (genvar part = 0; part < 4; part++) begin : g_part_bypass
    rst_bypass u_bypass (
      .test_mode  (test_mode),
      .pin_rst_n  (rst_n),
      .sync_rst_n (part_stage_rst_n[part]),
      .rst_n      (part_rst_n[part])
    );
  end

  // ---------------------------------------------------------------------------
  // pclk domain
  // ---------------------------------------------------------------------------

  logic pclk_sync_rst_n;
  logic pclk_stage_rst_n;

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_pclk_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (presetn),
    .q     (pclk_sync_rst_n)
  );

  always_ff @(posedge pclk) begin
    if (!pclk_sync_rst_n) begin
      pclk_stage_rst_n <= 1'b0;
    end else begin
      pclk_stage_rst_n <= 1'b1;
    end
  end

  rst_bypass u_pclk_bypass (
    .test_mode  (test_mode),
    .pin_rst_n  (presetn),
    .sync_rst_n (pclk_stage_rst_n),
    .rst_n      (pclk_core_rst_n)
  );

endmodule
