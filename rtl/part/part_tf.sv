// ----------------------------------------------------------------------------
// part_tf.sv: transfer table and complex multiply
// ----------------------------------------------------------------------------

module part_tf #(
  parameter int TAG_WIDTH = 14
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // table write
  input  logic                 table_write,
  input  logic [1:0]           table_select,
  input  logic [7:0]           table_word,
  input  logic [31:0]          table_data,

  // sample in
  input  logic                 in_valid,
  input  logic                 in_apply,
  input  logic [5:0]           in_kx,
  input  logic [5:0]           in_ky,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [15:0]          in_re,
  input  logic [15:0]          in_im,

  // sample out, five cycles later
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [15:0]          out_re,
  output logic [15:0]          out_im,
  output logic                 busy
);

  // ==========================================================================
  // Input register and table index
  // ==========================================================================

  logic                 index_valid;
  logic                 index_apply;
  logic [5:0]           index_kx;
  logic [5:0]           index_ky;
  logic [TAG_WIDTH-1:0] index_tag;
  logic [31:0]          index_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_valid  <= 1'b0;
      index_apply  <= 1'b0;
      index_kx     <= '0;
      index_ky     <= '0;
      index_tag    <= '0;
      index_sample <= '0;
    end else begin
      index_valid  <= in_valid;
      index_apply  <= in_valid && in_apply;
      index_kx     <= in_kx;
      index_ky     <= in_ky;
      index_tag    <= in_tag;
      index_sample <= {in_im, in_re};
    end
  end

  // fold each axis onto 0..32; frequency 32 is outside the band
  logic [5:0] fold_kx;
  logic [5:0] fold_ky;
  logic       band_edge;
  logic [7:0] read_word;
  logic [1:0] read_select;

  assign fold_kx     = index_kx[5] ? 6'd0 - index_kx : index_kx;
  assign fold_ky     = index_ky[5] ? 6'd0 - index_ky : index_ky;
  assign band_edge   = fold_kx[5] || fold_ky[5];
  assign read_word   = {fold_ky[2:0], fold_kx[4:0]};
  assign read_select = fold_ky[4:3];

  // ==========================================================================
  // Table
  // ==========================================================================

  logic [31:0] table_out [4];

  for (genvar t = 0; t < 4; t++) begin : g_table
    logic write_here;
    logic read_here;

    assign write_here = table_write && (table_select == 2'(t));
    assign read_here  = index_apply && (read_select == 2'(t));

    mem_tf u_table (
      .clk   (clk),
      .en    (write_here || read_here),
      .we    (write_here),
      .addr  (write_here ? table_word : read_word),
      .wdata (table_data),
      .rdata (table_out[t])
    );
  end

  // ==========================================================================
  // Factor select
  // ==========================================================================

  logic                 read_valid;
  logic                 read_apply;
  logic                 read_zero;
  logic [1:0]           read_macro;
  logic [TAG_WIDTH-1:0] read_tag;
  logic [31:0]          read_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_apply  <= 1'b0;
      read_zero   <= 1'b0;
      read_macro  <= '0;
      read_tag    <= '0;
      read_sample <= '0;
    end else begin
      read_valid  <= index_valid;
      read_apply  <= index_apply;
      read_zero   <= band_edge;
      read_macro  <= read_select;
      read_tag    <= index_tag;
      read_sample <= index_sample;
    end
  end

  // samples that bypass the table are multiplied by 1.0 (16384), which is exact
  logic [31:0] factor_next;

  always_comb begin
    if (!read_apply) begin
      factor_next = 32'h0000_4000;
    end else if (read_zero) begin
      factor_next = '0;
    end else begin
      factor_next = table_out[read_macro];
    end
  end

  logic                 factor_valid;
  logic [TAG_WIDTH-1:0] factor_tag;
  logic [31:0]          factor;
  logic [31:0]          factor_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      factor_valid  <= 1'b0;
      factor_tag    <= '0;
      factor        <= '0;
      factor_sample <= '0;
    end else begin
      factor_valid  <= read_valid;
      factor_tag    <= read_tag;
      factor        <= factor_next;
      factor_sample <= read_sample;
    end
  end

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // Each 16 x 16 product is split at bit 8 of the factor. The eight partial products are
  // registered and summed in the next stage, so that the multiply spans two stages.
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [7:0]  factor_i_high;
  logic signed [8:0]  factor_i_low;
  logic signed [7:0]  factor_q_high;
  logic signed [8:0]  factor_q_low;

  assign sample_i      = factor_sample[15:0];
  assign sample_q      = factor_sample[31:16];
  assign factor_i_high = factor[15:8];
  assign factor_i_low  = {1'b0, factor[7:0]};
  assign factor_q_high = factor[31:24];
  assign factor_q_low  = {1'b0, factor[23:16]};

  logic signed [23:0] product_ii_high_next;
  logic signed [23:0] product_qq_high_next;
  logic signed [23:0] product_iq_high_next;
  logic signed [23:0] product_qi_high_next;
  logic signed [24:0] product_ii_low_next;
  logic signed [24:0] product_qq_low_next;
  logic signed [24:0] product_iq_low_next;
  logic signed [24:0] product_qi_low_next;

  assign product_ii_high_next = sample_i * factor_i_high;
  assign product_qq_high_next = sample_q * factor_q_high;
  assign product_iq_high_next = sample_i * factor_q_high;
  assign product_qi_high_next = sample_q * factor_i_high;
  assign product_ii_low_next  = sample_i * factor_i_low;
  assign product_qq_low_next  = sample_q * factor_q_low;
  assign product_iq_low_next  = sample_i * factor_q_low;
  assign product_qi_low_next  = sample_q * factor_i_low;

  logic                 partial_valid;
  logic [TAG_WIDTH-1:0] partial_tag;
  logic signed [23:0]   product_ii_high;
  logic signed [23:0]   product_qq_high;
  logic signed [23:0]   product_iq_high;
  logic signed [23:0]   product_qi_high;
  logic signed [24:0]   product_ii_low;
  logic signed [24:0]   product_qq_low;
  logic signed [24:0]   product_iq_low;
  logic signed [24:0]   product_qi_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid   <= 1'b0;
      partial_tag     <= '0;
      product_ii_high <= '0;
      product_qq_high <= '0;
      product_iq_high <= '0;
      product_qi_high <= '0;
      product_ii_low  <= '0;
      product_qq_low  <= '0;
      product_iq_low  <= '0;
      product_qi_low  <= '0;
    end else begin
      partial_valid   <= factor_valid;
      partial_tag     <= factor_tag;
      product_ii_high <= product_ii_high_next;
      product_qq_high <= product_qq_high_next;
      product_iq_high <= product_iq_high_next;
      product_qi_high <= product_qi_high_next;
      product_ii_low  <= product_ii_low_next;
      product_qq_low  <= product_qq_low_next;
      product_iq_low  <= product_iq_low_next;
      product_qi_low  <= product_qi_low_next;
    end
  end

  // ==========================================================================
  // Sum, round and saturate
  // ==========================================================================

  // bits 13:0 lie below the rounding point
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [33:0] real_sum;
  logic signed [33:0] imag_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]        real_out;
  logic [15:0]        imag_out;

  assign real_sum = (34'(product_ii_high) <<< 8) - (34'(product_qq_high) <<< 8) + 34'(product_ii_low) -
                    34'(product_qq_low) + 34'sd8192;
  assign imag_sum = (34'(product_iq_high) <<< 8) + (34'(product_qi_high) <<< 8) + 34'(product_iq_low) +
                    34'(product_qi_low) + 34'sd8192;

  function automatic logic [15:0] saturate(input logic [19:0] value);
    if (value[19:15] == 5'b00000 || value[19:15] == 5'b11111) begin
      return value[15:0];
    end else begin
      return value[19] ? 16'h8000 : 16'h7FFF;
    end
  endfunction

  assign real_out = saturate(real_sum[33:14]);
  assign imag_out = saturate(imag_sum[33:14]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag   <= '0;
      out_re    <= '0;
      out_im    <= '0;
    end else begin
      out_valid <= partial_valid;
      out_tag   <= partial_tag;
      out_re    <= real_out;
      out_im    <= imag_out;
    end
  end

  assign busy = index_valid || read_valid || factor_valid || partial_valid || out_valid;

endmodule
