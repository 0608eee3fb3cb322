// ----------------------------------------------------------------------------
// part_fft_octant.sv: FFT stage of span four, eighth-turn twiddles
// ----------------------------------------------------------------------------

module part_fft_octant (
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

  // Twiddles are K (alpha + j beta) with alpha and beta in -1, 0, 1, and K is 11585 on the eighth turns
  // (m = 8, 24) and 16384 otherwise. The output is then K (alpha re - beta im) + j K (beta re + alpha im).
  typedef struct packed {
    logic alpha_use;
    logic alpha_neg;
    logic beta_use;
    logic beta_neg;
    logic eighth;
  } plan_t;

  function automatic logic signed [15:0] sat16(input logic signed [18:0] value);
    if (value[18:15] == 4'b0000 || value[18:15] == 4'b1111) begin
      return value[15:0];
    end else if (value[18]) begin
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
    .STAGE (3)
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

  // mode delay and output position
  logic [3:0] inverse_line;
  logic [2:0] near_count;
  logic       tap_valid;
  logic       tap_inverse;
  logic [2:0] tap_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inverse_line <= '0;
      near_count   <= '0;
      tap_valid    <= 1'b0;
      tap_position <= '0;
    end else begin
      inverse_line <= {inverse_line[2:0], in_inverse};
      tap_valid    <= near_valid;
      tap_position <= near_count;
      if (near_valid) begin
        near_count <= near_count + 3'd1;
      end
    end
  end

  assign tap_inverse = inverse_line[3];

  // twiddle plan by position, beta negated for inverse
  plan_t plan;

  always_comb begin
    plan = '{alpha_use: 1'b1, alpha_neg: 1'b0, beta_use: 1'b0, beta_neg: 1'b0, eighth: 1'b0};
    if (tap_position[2]) begin
      case (tap_position[1:0])
        2'd1: begin
          plan = '{alpha_use: 1'b1, alpha_neg: 1'b0, beta_use: 1'b1, beta_neg: !tap_inverse, eighth: 1'b1};
        end
        2'd2: begin
          plan = '{alpha_use: 1'b0, alpha_neg: 1'b0, beta_use: 1'b1, beta_neg: !tap_inverse, eighth: 1'b0};
        end
        2'd3: begin
          plan = '{alpha_use: 1'b1, alpha_neg: 1'b1, beta_use: 1'b1, beta_neg: !tap_inverse, eighth: 1'b1};
        end
        default: begin
        end
      endcase
    end
  end

  // sum or difference
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] pick_re;
  logic signed [16:0] pick_im;
  plan_t              pick_plan;

  assign sum_re = head_re + 17'(in_re);
  assign sum_im = head_im + 17'(in_im);

  always_ff @(posedge clk) begin
    pick_re   <= second ? sum_re : head_re;
    pick_im   <= second ? sum_im : head_im;
    pick_plan <= plan;
  end

  // term of an operand, zero, itself or its complement
  function automatic logic signed [17:0] term(input logic signed [16:0] value, input logic use_it, input logic negate);
    if (!use_it) begin
      return 18'sd0;
    end else if (negate) begin
      return ~18'(value);
    end else begin
      return 18'(value);
    end
  endfunction

  // Operands alpha re - beta im and beta re + alpha im, one adder each. Complements carry a unit in. Two
  // complements would need a carry of two, so one unit is left out and added back as K after the multiply.
  logic               re_carry;
  logic               im_carry;
  logic signed [17:0] operand_re;
  logic signed [17:0] operand_im;
  logic               lack_re;
  logic               lack_im;
  logic               eighth;

  assign re_carry = (pick_plan.alpha_use && pick_plan.alpha_neg) || (pick_plan.beta_use && !pick_plan.beta_neg);
  assign im_carry = (pick_plan.beta_use && pick_plan.beta_neg) || (pick_plan.alpha_use && pick_plan.alpha_neg);

  always_ff @(posedge clk) begin
    operand_re <= term(pick_re, pick_plan.alpha_use, pick_plan.alpha_neg)
                + term(pick_im, pick_plan.beta_use, !pick_plan.beta_neg)
                + 18'(re_carry);
    operand_im <= term(pick_re, pick_plan.beta_use, pick_plan.beta_neg)
                + term(pick_im, pick_plan.alpha_use, pick_plan.alpha_neg)
                + 18'(im_carry);
    lack_re    <= pick_plan.alpha_use && pick_plan.alpha_neg && pick_plan.beta_use && !pick_plan.beta_neg;
    lack_im    <= pick_plan.beta_use && pick_plan.beta_neg && pick_plan.alpha_use && pick_plan.alpha_neg;
    eighth     <= pick_plan.eighth;
  end

  // Multiply by c = 2^13 + 2^11 + 2^10 + 2^8 + 2^6 + 1 with rounding. With K = 16384 the rounded product is
  // the operand itself.
  function automatic logic signed [18:0] scale(input logic signed [17:0] value, input logic by_c, input logic lack);
    logic signed [32:0] wide;
    logic signed [32:0] total;
    wide  = 33'(value);
    total = (wide <<< 13) + (wide <<< 11) + (wide <<< 10) + (wide <<< 8) + (wide <<< 6) + wide
          + (lack ? 33'sd11585 : 33'sd0) + 33'sd8192;
    return by_c ? 19'(total >>> 14) : 19'(value);
  endfunction

  logic signed [18:0] scaled_re;
  logic signed [18:0] scaled_im;

  always_ff @(posedge clk) begin
    scaled_re <= scale(operand_re, eighth, lack_re);
    scaled_im <= scale(operand_im, eighth, lack_im);
  end

  // saturate
  always_ff @(posedge clk) begin
    out_re <= sat16(scaled_re);
    out_im <= sat16(scaled_im);
  end

  // control alongside the multiply
  logic [3:0] valid_pipe;
  logic [3:0] inverse_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe   <= '0;
      inverse_pipe <= '0;
    end else begin
      valid_pipe   <= {valid_pipe[2:0], tap_valid};
      inverse_pipe <= {inverse_pipe[2:0], tap_inverse};
    end
  end

  assign out_valid   = valid_pipe[3];
  assign out_inverse = inverse_pipe[3];

endmodule
