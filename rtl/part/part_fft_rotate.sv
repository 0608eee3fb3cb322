// ----------------------------------------------------------------------------
// part_fft_rotate.sv: FFT stage of span two, twiddles 1 and -j
// ----------------------------------------------------------------------------

module part_fft_rotate (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_inverse,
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
    .STAGE (4)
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

  // mode delay and odd-difference flag
  logic [1:0] inverse_line;
  logic [1:0] near_count;
  logic       tap_valid;
  logic       rotate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inverse_line <= '0;
      near_count   <= '0;
      tap_valid    <= 1'b0;
      rotate       <= 1'b0;
    end else begin
      inverse_line <= {inverse_line[0], in_inverse};
      tap_valid    <= near_valid;
      rotate       <= near_valid && near_count == 2'd3;
      if (near_valid) begin
        near_count <= near_count + 2'd1;
      end
    end
  end

  // odd difference turned by -j (forward) or +j (inverse)
  logic               inverse;
  logic signed [17:0] wide_re;
  logic signed [17:0] wide_im;
  logic signed [17:0] sum_re;
  logic signed [17:0] sum_im;
  logic signed [17:0] turn_re;
  logic signed [17:0] turn_im;

  assign inverse = inverse_line[1];
  assign wide_re = 18'(head_re);
  assign wide_im = 18'(head_im);
  assign sum_re  = wide_re + 18'(in_re);
  assign sum_im  = wide_im + 18'(in_im);

  // Negation is folded into the halving below, since -((v + 1) >>> 1) equals (~v + 1) >>> 1.
  always_ff @(posedge clk) begin
    if (second) begin
      turn_re <= sum_re;
      turn_im <= sum_im;
    end else if (rotate) begin
      turn_re <= inverse ? ~wide_im : wide_im;
      turn_im <= inverse ? wide_re : ~wide_re;
    end else begin
      turn_re <= wide_re;
      turn_im <= wide_im;
    end
  end

  // halve and saturate
  logic signed [17:0] round_re;
  logic signed [17:0] round_im;

  assign round_re = turn_re + 18'sd1;
  assign round_im = turn_im + 18'sd1;

  always_ff @(posedge clk) begin
    out_re <= sat16(17'(round_re >>> 1));
    out_im <= sat16(17'(round_im >>> 1));
  end

  // valid
  logic turn_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_valid <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      turn_valid <= tap_valid;
      out_valid  <= turn_valid;
    end
  end

endmodule
