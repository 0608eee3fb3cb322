// ----------------------------------------------------------------------------
// part_fft_reorder.sv: bit-reversal reorder to natural frequency order
// ----------------------------------------------------------------------------

module part_fft_reorder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  output logic        out_valid,
  output logic [15:0] out_re,
  output logic [15:0] out_im
);

  // Bit reversal of six index bits is three exchanges: bits 0 and 5, 1 and 4, 2 and 3.
  logic        swap_valid [4];
  logic [31:0] swap_data  [4];

  assign swap_valid[0] = in_valid;
  assign swap_data[0]  = {in_im, in_re};

  for (genvar i = 0; i < 3; i++) begin : g_swap
    part_fft_swap #(
      .LOW  (i),
      .HIGH (5 - i)
    ) u_swap (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (swap_valid[i]),
      .in_data   (swap_data[i]),
      .out_valid (swap_valid[i + 1]),
      .out_data  (swap_data[i + 1])
    );
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= swap_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    {out_im, out_re} <= swap_data[3];
  end

endmodule
