// ----------------------------------------------------------------------------
// part_fft_stage.sv: FFT stage with general twiddle multiply
// ----------------------------------------------------------------------------

module part_fft_stage #(
  parameter int STAGE = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_inverse,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic               out_valid,
  output logic               out_inverse,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  localparam int HALF = 5 - STAGE;

  // Twiddle m is Wr = cos and Wi = -sin (forward) or +sin (inverse) of 2 pi m / 64, each rounded half away
  // from zero in Q1.14. The multiply takes Wr, Wi - Wr and Wr + Wi, formed from the rounded parts.
  localparam logic signed [15:0] TW_RE [32] = '{
    16'sd16384,  16'sd16305,  16'sd16069,  16'sd15679,  16'sd15137,  16'sd14449,  16'sd13623,  16'sd12665,
    16'sd11585,  16'sd10394,  16'sd9102,   16'sd7723,   16'sd6270,   16'sd4756,   16'sd3196,   16'sd1606,
    16'sd0,      -16'sd1606,  -16'sd3196,  -16'sd4756,  -16'sd6270,  -16'sd7723,  -16'sd9102,  -16'sd10394,
    -16'sd11585, -16'sd12665, -16'sd13623, -16'sd14449, -16'sd15137, -16'sd15679, -16'sd16069, -16'sd16305
  };
  localparam logic signed [15:0] TW_DIFF_FORWARD [32] = '{
    -16'sd16384, -16'sd17911, -16'sd19265, -16'sd20435, -16'sd21407, -16'sd22172, -16'sd22725, -16'sd23059,
    -16'sd23170, -16'sd23059, -16'sd22725, -16'sd22172, -16'sd21407, -16'sd20435, -16'sd19265, -16'sd17911,
    -16'sd16384, -16'sd14699, -16'sd12873, -16'sd10923, -16'sd8867,  -16'sd6726,  -16'sd4521,  -16'sd2271,
    16'sd0,      16'sd2271,   16'sd4521,   16'sd6726,   16'sd8867,   16'sd10923,  16'sd12873,  16'sd14699
  };
  localparam logic signed [15:0] TW_DIFF_INVERSE [32] = '{
    -16'sd16384, -16'sd14699, -16'sd12873, -16'sd10923, -16'sd8867,  -16'sd6726,  -16'sd4521,  -16'sd2271,
    16'sd0,      16'sd2271,   16'sd4521,   16'sd6726,   16'sd8867,   16'sd10923,  16'sd12873,  16'sd14699,
    16'sd16384,  16'sd17911,  16'sd19265,  16'sd20435,  16'sd21407,  16'sd22172,  16'sd22725,  16'sd23059,
    16'sd23170,  16'sd23059,  16'sd22725,  16'sd22172,  16'sd21407,  16'sd20435,  16'sd19265,  16'sd17911
  };
  localparam logic signed [15:0] TW_SUM_FORWARD [32] = '{
    16'sd16384,  16'sd14699,  16'sd12873,  16'sd10923,  16'sd8867,   16'sd6726,   16'sd4521,   16'sd2271,
    16'sd0,      -16'sd2271,  -16'sd4521,  -16'sd6726,  -16'sd8867,  -16'sd10923, -16'sd12873, -16'sd14699,
    -16'sd16384, -16'sd17911, -16'sd19265, -16'sd20435, -16'sd21407, -16'sd22172, -16'sd22725, -16'sd23059,
    -16'sd23170, -16'sd23059, -16'sd22725, -16'sd22172, -16'sd21407, -16'sd20435, -16'sd19265, -16'sd17911
  };
  localparam logic signed [15:0] TW_SUM_INVERSE [32] = '{
    16'sd16384,  16'sd17911,  16'sd19265,  16'sd20435,  16'sd21407,  16'sd22172,  16'sd22725,  16'sd23059,
    16'sd23170,  16'sd23059,  16'sd22725,  16'sd22172,  16'sd21407,  16'sd20435,  16'sd19265,  16'sd17911,
    16'sd16384,  16'sd14699,  16'sd12873,  16'sd10923,  16'sd8867,   16'sd6726,   16'sd4521,   16'sd2271,
    16'sd0,      -16'sd2271,  -16'sd4521,  -16'sd6726,  -16'sd8867,  -16'sd10923, -16'sd12873, -16'sd14699
  };

  // radix-4 Booth digits of a twiddle, digit i in bits 3i+2:3i as {negative, two, one}
  function automatic logic [23:0] booth(input logic signed [15:0] value);
    logic [16:0] bits;
    logic [2:0]  group;
    bits = {value, 1'b0};
    for (int i = 0; i < 8; i++) begin
      group = bits[2 * i +: 3];
      booth[3 * i + 2] = group[2] && !(group[1] && group[0]);
      booth[3 * i + 1] = (group == 3'b011) || (group == 3'b100);
      booth[3 * i]     = group[1] ^ group[0];
    end
  endfunction

  // butterfly loop
  logic               second;
  logic               near_valid;
  logic signed [16:0] head_re;
  logic signed [16:0] head_im;

  part_fft_loop #(
    .STAGE (STAGE)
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

  // The mode is taken from the input as a line's first sample nears the head. The line is still entering
  // then, because the span is shorter than a line.
  logic       tap_valid;
  logic       tap_inverse;
  logic [5:0] near_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid   <= 1'b0;
      tap_inverse <= 1'b0;
      near_count  <= '0;
    end else begin
      tap_valid <= near_valid;
      if (near_valid && near_count == 6'd0) begin
        tap_inverse <= in_inverse;
      end
      if (near_valid) begin
        near_count <= near_count + 6'd1;
      end
    end
  end

  // twiddle step a cycle ahead, zero (unit twiddle) on sums
  logic [HALF - 1:0] step;

  always_ff @(posedge clk) begin
    step <= near_count[HALF] ? near_count[HALF - 1:0] : '0;
  end

  // sum or difference, halved on even stages, and the sum of its two parts for the multiply
  logic signed [16:0] pick_re;
  logic signed [16:0] pick_im;
  logic signed [17:0] pick_both;

  if (STAGE % 2 == 0) begin : g_half
    logic signed [17:0] sum_re;
    logic signed [17:0] sum_im;
    logic signed [17:0] round_re;
    logic signed [17:0] round_im;
    logic signed [18:0] sum_both;
    logic signed [18:0] round_both;

    assign sum_re   = 18'(head_re) + 18'(in_re) + 18'sd1;
    assign sum_im   = 18'(head_im) + 18'(in_im) + 18'sd1;
    assign round_re = 18'(head_re) + 18'sd1;
    assign round_im = 18'(head_im) + 18'sd1;
    assign pick_re  = second ? 17'(sum_re >>> 1) : 17'(round_re >>> 1);
    assign pick_im  = second ? 17'(sum_im >>> 1) : 17'(round_im >>> 1);

    // Both halves are summed at once, since (a + 1) >>> 1 equals (a + a[0]) / 2 exactly.
    assign sum_both   = 19'(head_re) + 19'(in_re) + 19'(head_im) + 19'(in_im)
                      + 19'(head_re[0] ^ in_re[0]) + 19'(head_im[0] ^ in_im[0]);
    assign round_both = 19'(head_re) + 19'(head_im) + 19'(head_re[0]) + 19'(head_im[0]);
    assign pick_both  = second ? 18'(sum_both >>> 1) : 18'(round_both >>> 1);
  end else begin : g_full
    logic signed [16:0] sum_re;
    logic signed [16:0] sum_im;

    assign sum_re    = head_re + 17'(in_re);
    assign sum_im    = head_im + 17'(in_im);
    assign pick_re   = second ? sum_re : head_re;
    assign pick_im   = second ? sum_im : head_im;
    assign pick_both = second ? 18'(head_re) + 18'(in_re) + 18'(head_im) + 18'(in_im)
                              : 18'(head_re) + 18'(head_im);
  end

  // twiddle m = step << STAGE, in Booth digits
  logic [4:0]  m;
  logic [23:0] tw_re;
  logic [23:0] tw_diff;
  logic [23:0] tw_sum;

  assign m       = 5'(step) << STAGE;
  assign tw_re   = booth(TW_RE[m]);
  assign tw_diff = booth(tap_inverse ? TW_DIFF_INVERSE[m] : TW_DIFF_FORWARD[m]);
  assign tw_sum  = booth(tap_inverse ? TW_SUM_INVERSE[m] : TW_SUM_FORWARD[m]);

  part_fft_cmul u_cmul (
    .clk     (clk),
    .in_re   (pick_re),
    .in_im   (pick_im),
    .in_both (pick_both),
    .tw_re   (tw_re),
    .tw_diff (tw_diff),
    .tw_sum  (tw_sum),
    .out_re  (out_re),
    .out_im  (out_im)
  );

  // control alongside the multiply
  logic [2:0] valid_pipe;
  logic [2:0] inverse_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe   <= '0;
      inverse_pipe <= '0;
    end else begin
      valid_pipe   <= {valid_pipe[1:0], tap_valid};
      inverse_pipe <= {inverse_pipe[1:0], tap_inverse};
    end
  end

  assign out_valid   = valid_pipe[2];
  assign out_inverse = inverse_pipe[2];

endmodule
