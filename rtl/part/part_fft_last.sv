// ----------------------------------------------------------------------------
// part_fft_last.sv: final FFT stage, span one, unit twiddle
// ----------------------------------------------------------------------------

module part_fft_last (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic               out_valid,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  function automatic logic signed [15:0] sat16(input logic signed [16:0] value);
    if (value[16] == value[15]) begin
      return value[15:0];
    end else if (value[16]) begin
      return 16'sh8000;
    end else begin
      return 16'sh7fff;
    end
  endfunction

  // butterfly loop
  logic               second;
  logic               near_valid;
  logic signed [16:0] head_re;
  logic signed [16:0] head_im;

  part_fft_loop #(
    .STAGE (5)
  ) u_loop (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_re      (in_re),
    .in_im      (in_im),
    .second     (second),
    .near_valid (near_valid),
    .head_re    (head_re),
    .head_im    (head_im)
  );

  // sum or difference, saturated
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;

  assign sum_re = head_re + 17'(in_re);
  assign sum_im = head_im + 17'(in_im);

  always_ff @(posedge clk) begin
    out_re <= sat16(second ? sum_re : head_re);
    out_im <= sat16(second ? sum_im : head_im);
  end

  // valid
  logic tap_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      tap_valid <= near_valid;
      out_valid <= tap_valid;
    end
  end

endmodule
