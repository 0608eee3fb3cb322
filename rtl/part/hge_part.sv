// ----------------------------------------------------------------------------
// hge_part.sv: partition with splat, tile buffer and pass
// ----------------------------------------------------------------------------

module hge_part #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  // points
  output logic         pt_req,
  input  logic         pt_valid,
  input  logic [28:0]  pt_data,

  // kernel rows
  output logic         kr_req,
  output logic [5:0]   kr_bin,
  output logic [3:0]   kr_row,
  input  logic         kr_valid,
  input  logic [255:0] kr_data,

  // transfer table
  input  logic         cfg_valid,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_data,

  // output samples
  input  logic         smp_credit,
  output logic         smp_valid,
  output logic [31:0]  smp_data,
  output logic         smp_last,

  // status
  output logic         st_ready,
  output logic         st_busy,
  output logic         st_done,

  // test; the chains are stitched after placement, so scan_in and test_mode are unused here
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int CYCLES      = 16 / LANES;
  localparam int SPLAT_DEPTH = 5;            // placement to the cycle after its bank write

  assign scan_out = '0;

  // ==========================================================================
  // Reset and input registers
  // ==========================================================================

  logic reset_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_n <= 1'b0;
    end else begin
      reset_n <= 1'b1;
    end
  end

  logic         point_valid;
  logic [28:0]  point_data;
  logic         row_valid;
  logic [255:0] row_data;
  logic         config_valid;
  logic         config_idle;
  logic [9:0]   config_addr;
  logic [31:0]  config_data;
  logic         credit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      point_valid  <= 1'b0;
      point_data   <= '0;
      row_valid    <= 1'b0;
      row_data     <= '0;
      config_valid <= 1'b0;
      config_idle  <= 1'b0;
      config_addr  <= '0;
      config_data  <= '0;
      credit       <= 1'b0;
    end else begin
      point_valid  <= pt_valid;
      point_data   <= pt_data;
      row_valid    <= kr_valid;
      row_data     <= kr_data;
      config_valid <= cfg_valid;
      config_idle  <= !st_busy;
      config_addr  <= cfg_addr;
      config_data  <= cfg_data;
      credit       <= smp_credit;
    end
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // both gates stay open while reset is asserted so that the gated flops see it
  logic splat_on;
  logic pass_on;
  logic table_write;
  logic splat_clk;
  logic pass_clk;

  cg_icg u_cg_splat (
    .clk     (clk),
    .en      (splat_on || !reset_n),
    .test_en (scan_en),
    .gclk    (splat_clk)
  );

  cg_icg u_cg_pass (
    .clk     (clk),
    .en      (pass_on || table_write || !reset_n),
    .test_en (scan_en),
    .gclk    (pass_clk)
  );

  // ==========================================================================
  // Points and kernel rows
  // ==========================================================================

  logic              point_request;
  logic              row_request;
  logic [5:0]        row_bin;
  logic [3:0]        row_index;
  logic              lane_load;
  logic [255:0]      lane_row;
  logic [7:0]        lane_amplitude;
  logic              place_valid;
  logic              place_reverse;
  logic [1:0]        place_cycle;
  logic signed [7:0] place_x;
  logic [5:0]        place_y;
  logic              ready;
  logic              splat_start;
  logic              splat_done;
  logic              point_busy;

  part_point #(
    .LANES       (LANES),
    .SPLAT_DEPTH (SPLAT_DEPTH)
  ) u_point (
    .clk             (clk),
    .rst_n           (reset_n),
    .point_request   (point_request),
    .point_valid     (point_valid),
    .point_data      (point_data),
    .row_request     (row_request),
    .row_bin         (row_bin),
    .row_index       (row_index),
    .row_valid       (row_valid),
    .row_data        (row_data),
    .lane_load       (lane_load),
    .lane_row        (lane_row),
    .lane_amplitude  (lane_amplitude),
    .place_valid     (place_valid),
    .place_reverse   (place_reverse),
    .place_cycle     (place_cycle),
    .place_x         (place_x),
    .place_y         (place_y),
    .ready           (ready),
    .splat_start     (splat_start),
    .splat_done      (splat_done),
    .splat_on        (splat_on),
    .busy            (point_busy)
  );

  // ==========================================================================
  // Lanes and crossbar
  // ==========================================================================

  logic [LANES*12-1:0] product_i;
  logic [LANES*12-1:0] product_q;

  for (genvar j = 0; j < LANES; j++) begin : u_lane
    logic [CYCLES*16-1:0] taps;

    for (genvar c = 0; c < CYCLES; c++) begin : g_tap
      assign taps[c*16 +: 16] = lane_row[(c*LANES + j)*16 +: 16];
    end

    part_lane #(
      .CYCLES (CYCLES)
    ) u_unit (
      .clk        (splat_clk),
      .rst_n      (reset_n),
      .row_load      (lane_load),
      .row_taps      (taps),
      .row_amplitude (lane_amplitude),
      .product_i     (product_i[j*12 +: 12]),
      .product_q     (product_q[j*12 +: 12])
    );
  end

  logic [15:0]       splat_valid;
  logic [15:0][6:0]  splat_word;
  logic [15:0]       splat_half;
  logic [15:0][11:0] splat_i;
  logic [15:0][11:0] splat_q;

  part_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk           (splat_clk),
    .rst_n         (reset_n),
    .place_valid   (place_valid),
    .place_reverse (place_reverse),
    .place_cycle   (place_cycle),
    .place_x       (place_x),
    .place_y       (place_y),
    .product_i     (product_i),
    .product_q     (product_q),
    .bank_valid    (splat_valid),
    .bank_word     (splat_word),
    .bank_half     (splat_half),
    .bank_i        (splat_i),
    .bank_q        (splat_q)
  );

  // ==========================================================================
  // Tile buffer
  // ==========================================================================

  logic [15:0]       bank_read;
  logic [6:0]        bank_read_word;
  logic [15:0][63:0] bank_data;
  logic [15:0]       bank_write;
  logic [6:0]        bank_write_word;
  logic              bank_write_half;
  logic [31:0]       bank_write_data;
  logic              clear_write;
  logic [6:0]        clear_word;

  for (genvar b = 0; b < 16; b++) begin : u_bank
    part_bank u_unit (
      .clk             (clk),
      .rst_n           (reset_n),
      .splat_valid     (splat_valid[b]),
      .splat_word      (splat_word[b]),
      .splat_half      (splat_half[b]),
      .splat_i         (splat_i[b]),
      .splat_q         (splat_q[b]),
      .pass_read       (bank_read[b]),
      .pass_read_word  (bank_read_word),
      .read_data       (bank_data[b]),
      .pass_write      (bank_write[b]),
      .pass_write_word (bank_write_word),
      .pass_write_half (bank_write_half),
      .pass_write_data (bank_write_data),
      .clear_write     (clear_write),
      .clear_word      (clear_word)
    );
  end

  // ==========================================================================
  // Pass
  // ==========================================================================

  logic        fft_in_valid;
  logic        fft_in_inverse;
  logic [15:0] fft_in_re;
  logic [15:0] fft_in_im;
  logic        fft_out_valid;
  logic [15:0] fft_out_re;
  logic [15:0] fft_out_im;
  logic        tf_apply;
  logic [5:0]  tf_kx;
  logic [5:0]  tf_ky;
  logic [13:0] tf_tag;
  logic        tf_out_valid;
  logic [13:0] tf_out_tag;
  logic [15:0] tf_out_re;
  logic [15:0] tf_out_im;
  logic        tf_busy;
  logic        pass_busy;
  logic        sample_valid;
  logic [31:0] sample_data;
  logic        sample_last;

  part_pass u_pass (
    .clk             (clk),
    .rst_n           (reset_n),
    .splat_done      (splat_done),
    .splat_start     (splat_start),
    .ready           (ready),
    .busy            (pass_busy),
    .pass_on         (pass_on),
    .bank_read       (bank_read),
    .bank_read_word  (bank_read_word),
    .bank_data       (bank_data),
    .bank_write      (bank_write),
    .bank_write_word (bank_write_word),
    .bank_write_half (bank_write_half),
    .bank_write_data (bank_write_data),
    .clear_write     (clear_write),
    .clear_word      (clear_word),
    .fft_in_valid    (fft_in_valid),
    .fft_in_inverse  (fft_in_inverse),
    .fft_in_re       (fft_in_re),
    .fft_in_im       (fft_in_im),
    .fft_out_valid   (fft_out_valid),
    .tf_apply        (tf_apply),
    .tf_kx           (tf_kx),
    .tf_ky           (tf_ky),
    .tf_tag          (tf_tag),
    .tf_out_valid    (tf_out_valid),
    .tf_out_tag      (tf_out_tag),
    .tf_out_re       (tf_out_re),
    .tf_out_im       (tf_out_im),
    .tf_busy         (tf_busy),
    .credit          (credit),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .sample_last     (sample_last)
  );

  part_fft u_fft (
    .clk        (pass_clk),
    .rst_n      (reset_n),
    .in_valid   (fft_in_valid),
    .in_inverse (fft_in_inverse),
    .in_re      (fft_in_re),
    .in_im      (fft_in_im),
    .out_valid  (fft_out_valid),
    .out_re     (fft_out_re),
    .out_im     (fft_out_im)
  );

  logic [1:0]  table_select;
  logic [7:0]  table_word;
  logic [31:0] table_data;

  part_cfg u_cfg (
    .clk          (clk),
    .rst_n        (reset_n),
    .cfg_valid    (config_valid),
    .cfg_addr     (config_addr),
    .cfg_data     (config_data),
    .idle         (config_idle),
    .table_write  (table_write),
    .table_select (table_select),
    .table_word   (table_word),
    .table_data   (table_data)
  );

  part_tf #(
    .TAG_WIDTH (14)
  ) u_tf (
    .clk          (pass_clk),
    .rst_n        (reset_n),
    .table_write  (table_write),
    .table_select (table_select),
    .table_word   (table_word),
    .table_data   (table_data),
    .in_valid     (fft_out_valid),
    .in_apply     (tf_apply),
    .in_kx        (tf_kx),
    .in_ky        (tf_ky),
    .in_tag       (tf_tag),
    .in_re        (fft_out_re),
    .in_im        (fft_out_im),
    .out_valid    (tf_out_valid),
    .out_tag      (tf_out_tag),
    .out_re       (tf_out_re),
    .out_im       (tf_out_im),
    .busy         (tf_busy)
  );

  // ==========================================================================
  // Output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pt_req    <= 1'b0;
      kr_req    <= 1'b0;
      kr_bin    <= '0;
      kr_row    <= '0;
      smp_valid <= 1'b0;
      smp_data  <= '0;
      smp_last  <= 1'b0;
      st_ready  <= 1'b0;
      st_busy   <= 1'b0;
      st_done   <= 1'b0;
    end else begin
      pt_req    <= point_request;
      kr_req    <= row_request;
      kr_bin    <= row_bin;
      kr_row    <= row_index;
      smp_valid <= sample_valid;
      smp_data  <= sample_data;
      smp_last  <= sample_last;
      st_ready  <= ready;
      st_busy   <= point_valid || point_busy || pass_busy;
      st_done   <= smp_last;
    end
  end

endmodule
