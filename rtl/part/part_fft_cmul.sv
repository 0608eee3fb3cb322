// ----------------------------------------------------------------------------
// part_fft_cmul.sv: twiddle multiply with rounding and saturation
// ----------------------------------------------------------------------------

module part_fft_cmul (
  input  logic               clk,
  input  logic signed [16:0] in_re,
  input  logic signed [16:0] in_im,
  input  logic signed [17:0] in_both,
  input  logic        [23:0] tw_re,
  input  logic        [23:0] tw_diff,
  input  logic        [23:0] tw_sum,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  // Three products: k1 = Wr (re + im), k2 = re (Wi - Wr), k3 = im (Wr + Wi), then re' = k1 - k3 and
  // im' = k1 + k2, with re + im on in_both. Twiddles arrive as eight radix-4 Booth digits, digit i in bits 3i+2:3i as
  // {negative, two, one}, and each product is split into the upper and lower four digits.
  function automatic logic signed [25:0] half_product(input logic signed [17:0] value, input logic [11:0] digits);
    logic signed [25:0] total;
    logic signed [25:0] magnitude;
    total = 26'sd0;
    for (int i = 0; i < 4; i++) begin
      if (digits[3 * i + 1]) begin
        magnitude = 26'(value) <<< 1;
      end else if (digits[3 * i]) begin
        magnitude = 26'(value);
      end else begin
        magnitude = 26'sd0;
      end
      if (digits[3 * i + 2]) begin
        magnitude = ~magnitude;
      end
      total = total + (magnitude <<< (2 * i)) + (26'(digits[3 * i + 2]) <<< (2 * i));
    end
    return total;
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [20:0] value);
    if (value[20:15] == 6'b000000 || value[20:15] == 6'b111111) begin
      return value[15:0];
    end else if (value[20]) begin
      return 16'sh8000;
    end else begin
      return 16'sh7fff;
    end
  endfunction

  // operands
  logic signed [16:0] pre_re;
  logic signed [16:0] pre_im;
  logic signed [17:0] pre_both;
  logic        [23:0] digits_re;
  logic        [23:0] digits_diff;
  logic        [23:0] digits_sum;

  always_ff @(posedge clk) begin
    pre_re      <= in_re;
    pre_im      <= in_im;
    pre_both    <= in_both;
    digits_re   <= tw_re;
    digits_diff <= tw_diff;
    digits_sum  <= tw_sum;
  end

  // Half products, sized by |Wr| <= 16384 and |Wi - Wr|, |Wr + Wi| <= 23170: the upper digits stand for at
  // most 64 and 91, the lower ones for -128 to 127.
  logic signed [24:0] k1_high;
  logic signed [25:0] k1_low;
  logic signed [23:0] k2_high;
  logic signed [24:0] k2_low;
  logic signed [23:0] k3_high;
  logic signed [24:0] k3_low;

  always_ff @(posedge clk) begin
    k1_high <= 25'(half_product(pre_both, digits_re[23:12]));
    k1_low  <= half_product(pre_both, digits_re[11:0]);
    k2_high <= 24'(half_product(18'(pre_re), digits_diff[23:12]));
    k2_low  <= 25'(half_product(18'(pre_re), digits_diff[11:0]));
    k3_high <= 24'(half_product(18'(pre_im), digits_sum[23:12]));
    k3_low  <= 25'(half_product(18'(pre_im), digits_sum[11:0]));
  end

  // sum, round and saturate
  logic signed [35:0] total_re;
  logic signed [35:0] total_im;
  logic signed [20:0] scaled_re;
  logic signed [20:0] scaled_im;

  assign total_re  = (36'(k1_high) - 36'(k3_high)) * 36'sd256 + 36'(k1_low) - 36'(k3_low) + 36'sd8192;
  assign total_im  = (36'(k1_high) + 36'(k2_high)) * 36'sd256 + 36'(k1_low) + 36'(k2_low) + 36'sd8192;
  assign scaled_re = 21'(total_re >>> 14);
  assign scaled_im = 21'(total_im >>> 14);

  always_ff @(posedge clk) begin
    out_re <= sat16(scaled_re);
    out_im <= sat16(scaled_im);
  end

endmodule
