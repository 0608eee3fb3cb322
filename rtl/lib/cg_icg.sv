// ----------------------------------------------------------------------------
// cg_icg.sv: clock gate wrapper around the kit's ICG cell
// ----------------------------------------------------------------------------

module cg_icg (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
