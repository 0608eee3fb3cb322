// ----------------------------------------------------------------------------
// part_lane.sv: one kernel tap scaled by the point amplitude
// ----------------------------------------------------------------------------

module part_lane #(
  parameter int CYCLES = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 row_load,
  input  logic [CYCLES*16-1:0] row_taps,
  input  logic [7:0]           row_amplitude,
  output logic [11:0]          product_i,
  output logic [11:0]          product_q
);

  // ==========================================================================
  // Row register
  // ==========================================================================

  // The taps of a lane rotate by one every cycle, so that the tap of the current cycle of a
  // placement is always in the low word. The amplitude is held here to keep its wire off the
  // multiply path.
  logic [CYCLES*16-1:0] taps;
  logic [CYCLES*16-1:0] taps_rotated;
  logic [7:0]           amplitude;

  if (CYCLES == 1) begin : g_single
    assign taps_rotated = taps;
  end else begin : g_rotate
    assign taps_rotated = {taps[15:0], taps[CYCLES*16-1:16]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taps      <= '0;
      amplitude <= '0;
    end else if (row_load) begin
      taps      <= row_taps;
      amplitude <= row_amplitude;
    end else begin
      taps      <= taps_rotated;
    end
  end

  // ==========================================================================
  // Scale and round
  // ==========================================================================

  logic signed [7:0]  tap_i;
  logic signed [7:0]  tap_q;
  logic signed [8:0]  gain;
  logic signed [16:0] scaled_i;
  logic signed [16:0] scaled_q;

  // the rounded product fits bits 15:4 (-2040 to 2024)
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [16:0] rounded_i;
  logic signed [16:0] rounded_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign tap_i     = taps[7:0];
  assign tap_q     = taps[15:8];
  assign gain      = {1'b0, amplitude};
  assign scaled_i  = tap_i * gain;
  assign scaled_q  = tap_q * gain;
  assign rounded_i = scaled_i + 17'sd8;
  assign rounded_q = scaled_q + 17'sd8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_i <= rounded_i[15:4];
      product_q <= rounded_q[15:4];
    end
  end

endmodule
