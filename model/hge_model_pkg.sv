// ----------------------------------------------------------------------------
// hge_model_pkg.sv: bit-exact reference model of the hologram engine
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package hge_model_pkg;

  // Every function is kept out of line and every loop rolled. Inlined and
  // unrolled, the model grows the simulator's build by hundreds of megabytes.

  // ==========================================================================
  // Types and sizes
  // ==========================================================================

  localparam int TILE          = 64;
  localparam int CROP_FIRST    = 8;
  localparam int CROP_SIZE     = 48;
  localparam int TILE_SAMPLES  = CROP_SIZE * CROP_SIZE;
  localparam int TILE_BEATS    = TILE_SAMPLES / 4;
  localparam int KERNEL_ROWS   = 1024;
  localparam int TABLE_WORDS   = 1024;

  typedef logic [63:0][31:0] line_t;
  typedef logic [255:0]      kernel_t [KERNEL_ROWS];
  typedef logic [31:0]       table_t  [TABLE_WORDS];
  typedef logic [31:0]       tile_t   [TILE][TILE];
  typedef logic [31:0]       crop_t   [TILE_SAMPLES];

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  function automatic logic [15:0] sat16(input longint value);
    /*verilator no_inline_task*/
    if (value > 32767) begin
      return 16'h7fff;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic int sample_i(input logic [31:0] sample);
    /*verilator no_inline_task*/
    return int'($signed(sample[15:0]));
  endfunction

  function automatic int sample_q(input logic [31:0] sample);
    /*verilator no_inline_task*/
    return int'($signed(sample[31:16]));
  endfunction

  function automatic logic [31:0] make_sample(input longint i_value, input longint q_value);
    /*verilator no_inline_task*/
    return {sat16(q_value), sat16(i_value)};
  endfunction

  function automatic int round_half_away(input real value);
    /*verilator no_inline_task*/
    if (value >= 0.0) begin
      return int'($floor(value + 0.5));
    end
    return -int'($floor(-value + 0.5));
  endfunction

  function automatic int bitrev6(input int index);
    /*verilator no_inline_task*/
    int result;
    result = 0;
    /*verilator unroll_disable*/
    for (int b = 0; b < 6; b++) begin
      result = result | (((index >> b) & 1) << (5 - b));
    end
    return result;
  endfunction

  // ==========================================================================
  // Lane product and splat
  // ==========================================================================

  function automatic int lane_product(input logic [7:0] tap, input logic [7:0] amp);
    /*verilator no_inline_task*/
    int product;
    product = int'($signed(tap)) * int'(amp);
    return (product + 8) >>> 4;
  endfunction

  function automatic void clear_tile(ref tile_t tile);
    /*verilator no_inline_task*/
    /*verilator unroll_disable*/
    for (int y = 0; y < TILE; y++) begin
      /*verilator unroll_disable*/
      for (int x = 0; x < TILE; x++) begin
        tile[y][x] = 32'h0;
      end
    end
  endfunction

  function automatic void add_tap(ref tile_t tile, input int x, input int y, input int p_i, input int p_q);
    /*verilator no_inline_task*/
    logic [31:0] old_sample;
    if (x < 0 || x >= TILE || y < 0 || y >= TILE) begin
      return;
    end
    old_sample = tile[y][x];
    tile[y][x] = make_sample(longint'(sample_i(old_sample)) + longint'(p_i),
                             longint'(sample_q(old_sample)) + longint'(p_q));
  endfunction

  // One point record: the four mirror placements of every quadrant row in
  // the order the partition issues them.
  function automatic void splat_point(ref tile_t tile, const ref kernel_t kernel_rows,
                                      input logic [28:0] record);
    /*verilator no_inline_task*/
    int          base_x;
    int          base_y;
    int          bin;
    logic [7:0]  amp;
    logic [255:0] row;
    int          p_i;
    int          p_q;
    int          tap_x;
    int          tap_y;

    base_x = int'(record[6:0]) - 16;
    base_y = int'(record[13:7]) - 16;
    bin    = int'(record[19:14]);
    amp    = record[27:20];

    /*verilator unroll_disable*/
    for (int dy = 0; dy < 16; dy++) begin
      row = kernel_rows[bin * 16 + dy];
      /*verilator unroll_disable*/
      for (int mirror = 0; mirror < 4; mirror++) begin
        /*verilator unroll_disable*/
        for (int dx = 0; dx < 16; dx++) begin
          p_i = lane_product(row[16 * dx +: 8], amp);
          p_q = lane_product(row[16 * dx + 8 +: 8], amp);
          tap_x = (mirror[0] == 1'b0) ? base_x + dx : base_x - 1 - dx;
          tap_y = (mirror[1] == 1'b0) ? base_y + dy : base_y - 1 - dy;
          add_tap(tile, tap_x, tap_y, p_i, p_q);
        end
      end
    end
  endfunction

  // ==========================================================================
  // FFT, 64 points, radix-2 decimation in frequency
  // ==========================================================================

  function automatic int twiddle_re(input int m);
    /*verilator no_inline_task*/
    return round_half_away($cos(2.0 * 3.14159265358979323846 * real'(m) / 64.0) * 16384.0);
  endfunction

  function automatic int twiddle_im(input int m, input bit inverse);
    /*verilator no_inline_task*/
    int value;
    value = round_half_away($sin(2.0 * 3.14159265358979323846 * real'(m) / 64.0) * 16384.0);
    return inverse ? value : -value;
  endfunction

  function automatic line_t fft64(input line_t line_in, input bit inverse);
    /*verilator no_inline_task*/
    longint re [64];
    longint im [64];
    line_t  line_out;
    int     h;
    int     k;
    longint a_re;
    longint a_im;
    longint b_re;
    longint b_im;
    longint sum_re;
    longint sum_im;
    longint dif_re;
    longint dif_im;
    longint w_re;
    longint w_im;
    longint rot_re;
    longint rot_im;

    /*verilator unroll_disable*/
    for (int n = 0; n < 64; n++) begin
      re[n] = longint'(sample_i(line_in[n]));
      im[n] = longint'(sample_q(line_in[n]));
    end

    /*verilator unroll_disable*/
    for (int s = 0; s < 6; s++) begin
      h = 32 >> s;
      /*verilator unroll_disable*/
      for (int j = 0; j < 64; j++) begin
        k = j % (2 * h);
        if (k < h) begin
          a_re   = re[j];
          a_im   = im[j];
          b_re   = re[j + h];
          b_im   = im[j + h];
          sum_re = a_re + b_re;
          sum_im = a_im + b_im;
          dif_re = a_re - b_re;
          dif_im = a_im - b_im;
          if (s % 2 == 0) begin
            sum_re = (sum_re + 1) >>> 1;
            sum_im = (sum_im + 1) >>> 1;
            dif_re = (dif_re + 1) >>> 1;
            dif_im = (dif_im + 1) >>> 1;
          end
          w_re   = longint'(twiddle_re(k << s));
          w_im   = longint'(twiddle_im(k << s, inverse));
          rot_re = (dif_re * w_re - dif_im * w_im + 8192) >>> 14;
          rot_im = (dif_re * w_im + dif_im * w_re + 8192) >>> 14;
          re[j]     = longint'($signed(sat16(sum_re)));
          im[j]     = longint'($signed(sat16(sum_im)));
          re[j + h] = longint'($signed(sat16(rot_re)));
          im[j + h] = longint'($signed(sat16(rot_im)));
        end
      end
    end

    /*verilator unroll_disable*/
    for (int n = 0; n < 64; n++) begin
      line_out[n] = {sat16(im[bitrev6(n)]), sat16(re[bitrev6(n)])};
    end
    return line_out;
  endfunction

  // ==========================================================================
  // Transfer function
  // ==========================================================================

  function automatic int tf_index(input int kx, input int ky);
    /*verilator no_inline_task*/
    int fold_x;
    int fold_y;
    fold_x = (kx < 64 - kx) ? kx : 64 - kx;
    fold_y = (ky < 64 - ky) ? ky : 64 - ky;
    return fold_y * 32 + fold_x;
  endfunction

  function automatic logic [31:0] tf_multiply(input logic [31:0] sample, input logic [31:0] factor);
    /*verilator no_inline_task*/
    longint s_i;
    longint s_q;
    longint h_i;
    longint h_q;
    s_i = longint'(sample_i(sample));
    s_q = longint'(sample_q(sample));
    h_i = longint'($signed(factor[15:0]));
    h_q = longint'($signed(factor[31:16]));
    return make_sample((s_i * h_i - s_q * h_q + 8192) >>> 14,
                       (s_i * h_q + s_q * h_i + 8192) >>> 14);
  endfunction

  function automatic logic [31:0] tf_factor(const ref table_t tf_table, input int kx, input int ky);
    /*verilator no_inline_task*/
    if (kx == 32 || ky == 32) begin
      return 32'h0;
    end
    return tf_table[tf_index(kx, ky)];
  endfunction

  // ==========================================================================
  // Angular-spectrum pass
  // ==========================================================================

  // Leaves the cropped samples in out_samples, raster order, and the tile
  // buffer zero as the final pass does.
  function automatic void run_pass(ref tile_t tile, const ref table_t tf_table, ref crop_t out_samples);
    /*verilator no_inline_task*/
    line_t line;

    // forward rows
    /*verilator unroll_disable*/
    for (int y = 0; y < TILE; y++) begin
      /*verilator unroll_disable*/
      for (int x = 0; x < TILE; x++) begin
        line[x] = tile[y][x];
      end
      line = fft64(line, 1'b0);
      /*verilator unroll_disable*/
      for (int x = 0; x < TILE; x++) begin
        tile[y][x] = line[x];
      end
    end

    // forward columns and transfer multiply
    /*verilator unroll_disable*/
    for (int kx = 0; kx < TILE; kx++) begin
      /*verilator unroll_disable*/
      for (int y = 0; y < TILE; y++) begin
        line[y] = tile[y][kx];
      end
      line = fft64(line, 1'b0);
      /*verilator unroll_disable*/
      for (int ky = 0; ky < TILE; ky++) begin
        tile[ky][kx] = tf_multiply(line[ky], tf_factor(tf_table, kx, ky));
      end
    end

    // inverse columns
    /*verilator unroll_disable*/
    for (int kx = 0; kx < TILE; kx++) begin
      /*verilator unroll_disable*/
      for (int ky = 0; ky < TILE; ky++) begin
        line[ky] = tile[ky][kx];
      end
      line = fft64(line, 1'b1);
      /*verilator unroll_disable*/
      for (int y = 0; y < TILE; y++) begin
        tile[y][kx] = line[y];
      end
    end

    // inverse rows of the crop
    /*verilator unroll_disable*/
    for (int y = CROP_FIRST; y < CROP_FIRST + CROP_SIZE; y++) begin
      /*verilator unroll_disable*/
      for (int kx = 0; kx < TILE; kx++) begin
        line[kx] = tile[y][kx];
      end
      line = fft64(line, 1'b1);
      /*verilator unroll_disable*/
      for (int x = CROP_FIRST; x < CROP_FIRST + CROP_SIZE; x++) begin
        out_samples[(y - CROP_FIRST) * CROP_SIZE + (x - CROP_FIRST)] = line[x];
      end
    end

    clear_tile(tile);
  endfunction

  // ==========================================================================
  // Phase and packing
  // ==========================================================================

  function automatic logic [7:0] cordic_phase(input logic [31:0] sample);
    /*verilator no_inline_task*/
    int         x;
    int         y;
    int         x_next;
    int         y_next;
    logic [15:0] z;
    int         angle [14];

    angle = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};
    x = sample_i(sample);
    y = sample_q(sample);
    if (x == 0 && y == 0) begin
      return 8'd0;
    end

    z = 16'd0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 16'd32768;
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 14; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z      = z + 16'(angle[i]);
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z      = z - 16'(angle[i]);
      end
      x = x_next;
      y = y_next;
    end
    return 8'((int'(z) + 128) >> 8);
  endfunction

  function automatic logic [31:0] out_beat(const ref crop_t out_samples, input int beat);
    /*verilator no_inline_task*/
    return {cordic_phase(out_samples[4 * beat + 3]), cordic_phase(out_samples[4 * beat + 2]),
            cordic_phase(out_samples[4 * beat + 1]), cordic_phase(out_samples[4 * beat])};
  endfunction

  // ==========================================================================
  // Kernel words
  // ==========================================================================

  function automatic void set_kernel_word(ref kernel_t kernel_rows, input int row, input int word,
                                          input logic [31:0] data);
    /*verilator no_inline_task*/
    kernel_rows[row][32 * word +: 32] = data;
  endfunction

endpackage
