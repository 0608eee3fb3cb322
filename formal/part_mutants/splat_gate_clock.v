// ----------------------------------------------------------------------------
// splat_gate_clock.v: global-clock driver of the splat gate pair
// ----------------------------------------------------------------------------

module splat_gate_clock (
  input          reset_in,
  input          on_in,
  input          scan_in,
  input          load_in,
  input  [15:0]  taps_in,
  input  [7:0]   amplitude_in,
  input          place_in,
  input          reverse_in,
  input  [1:0]   cycle_in,
  input  [7:0]   x_in,
  input  [5:0]   y_in,
  input  [191:0] product_i_in,
  input  [191:0] product_q_in
);

  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  splat_gate_pair u_pair (
    .clk          (clk),
    .reset_in     (reset_in),
    .on_in        (on_in),
    .scan_in      (scan_in),
    .load_in      (load_in),
    .taps_in      (taps_in),
    .amplitude_in (amplitude_in),
    .place_in     (place_in),
    .reverse_in   (reverse_in),
    .cycle_in     (cycle_in),
    .x_in         (x_in),
    .y_in         (y_in),
    .product_i_in (product_i_in),
    .product_q_in (product_q_in)
  );

endmodule
