// ----------------------------------------------------------------------------
// part_bank.sv: read-modify-write unit of one tile buffer bank
// ----------------------------------------------------------------------------

module part_bank (
  input  logic        clk,
  input  logic        rst_n,

  // splat request from the crossbar
  input  logic        splat_valid,
  input  logic [6:0]  splat_word,
  input  logic        splat_half,
  input  logic [11:0] splat_i,
  input  logic [11:0] splat_q,

  // pass read
  input  logic        pass_read,
  input  logic [6:0]  pass_read_word,
  output logic [63:0] read_data,

  // pass write (write-back or zero of one half)
  input  logic        pass_write,
  input  logic [6:0]  pass_write_word,
  input  logic        pass_write_half,
  input  logic [31:0] pass_write_data,

  // clear of a whole word
  input  logic        clear_write,
  input  logic [6:0]  clear_word
);

  // ==========================================================================
  // Address stage
  // ==========================================================================

  logic        address_valid;
  logic [6:0]  address_word;
  logic        address_half;
  logic [11:0] address_i;
  logic [11:0] address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      address_word  <= '0;
      address_half  <= 1'b0;
      address_i     <= '0;
      address_q     <= '0;
    end else begin
      address_valid <= splat_valid;
      address_word  <= splat_word;
      address_half  <= splat_half;
      address_i     <= splat_i;
      address_q     <= splat_q;
    end
  end

  // ==========================================================================
  // Read and add stage
  // ==========================================================================

  logic        add_valid;
  logic [6:0]  add_word;
  logic        add_half;
  logic [11:0] add_i;
  logic [11:0] add_q;
  logic        add_from_write;
  logic        add_from_written;

  logic        write_valid;
  logic [6:0]  write_word;
  logic        write_half;
  logic [31:0] write_sum;

  logic [31:0] written_sum;

  // The forward selects are decided a cycle ahead, so that only a mux and the adder follow the
  // read. The sum written two requests earlier also comes from its register, because the macro
  // returns the old word when a read meets the write of the same word.
  logic match_add;
  logic match_write;

  assign match_add   = address_valid && add_valid && (address_word == add_word) && (address_half == add_half);
  assign match_write = address_valid && write_valid && (address_word == write_word) && (address_half == write_half);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid        <= 1'b0;
      add_word         <= '0;
      add_half         <= 1'b0;
      add_i            <= '0;
      add_q            <= '0;
      add_from_write   <= 1'b0;
      add_from_written <= 1'b0;
    end else begin
      add_valid        <= address_valid;
      add_word         <= address_word;
      add_half         <= address_half;
      add_i            <= address_i;
      add_q            <= address_q;
      add_from_write   <= match_add;
      add_from_written <= match_write;
    end
  end

  // operand select
  logic [31:0] old_sample;

  always_comb begin
    if (add_from_write) begin
      old_sample = write_sum;
    end else if (add_from_written) begin
      old_sample = written_sum;
    end else if (add_half) begin
      old_sample = read_data[63:32];
    end else begin
      old_sample = read_data[31:0];
    end
  end

  // saturating sums
  logic signed [16:0] wide_i;
  logic signed [16:0] wide_q;
  logic        [15:0] sum_i;
  logic        [15:0] sum_q;

  assign wide_i = 17'($signed(old_sample[15:0])) + 17'($signed(add_i));
  assign wide_q = 17'($signed(old_sample[31:16])) + 17'($signed(add_q));

  always_comb begin
    if (wide_i[16] != wide_i[15]) begin
      sum_i = wide_i[16] ? 16'h8000 : 16'h7FFF;
    end else begin
      sum_i = wide_i[15:0];
    end
    if (wide_q[16] != wide_q[15]) begin
      sum_q = wide_q[16] ? 16'h8000 : 16'h7FFF;
    end else begin
      sum_q = wide_q[15:0];
    end
  end

  // ==========================================================================
  // Write stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid   <= 1'b0;
      write_word    <= '0;
      write_half    <= 1'b0;
      write_sum     <= '0;
      written_sum   <= '0;
    end else begin
      write_valid   <= add_valid;
      write_word    <= add_word;
      write_half    <= add_half;
      write_sum     <= {sum_q, sum_i};
      written_sum   <= write_sum;
    end
  end

  // ==========================================================================
  // Macro ports
  // ==========================================================================

  // Splat and pass never use a bank in the same cycle. The pass write wins over the clear, which
  // repeats every word for two cycles.
  logic        macro_read;
  logic [6:0]  macro_read_word;
  logic        macro_write;
  logic [6:0]  macro_write_word;
  logic [63:0] macro_write_data;
  logic        upper_half;
  logic        lower_half;
  logic [63:0] macro_write_mask;

  assign macro_read      = address_valid || pass_read;
  assign macro_read_word = address_valid ? address_word : pass_read_word;
  assign macro_write     = write_valid || pass_write || clear_write;

  always_comb begin
    if (write_valid) begin
      macro_write_word = write_word;
      macro_write_data = {write_sum, write_sum};
      upper_half       = write_half;
      lower_half       = !write_half;
    end else if (pass_write) begin
      macro_write_word = pass_write_word;
      macro_write_data = {pass_write_data, pass_write_data};
      upper_half       = pass_write_half;
      lower_half       = !pass_write_half;
    end else begin
      macro_write_word = clear_word;
      macro_write_data = '0;
      upper_half       = 1'b1;
      lower_half       = 1'b1;
    end
  end

  assign macro_write_mask = {{32{upper_half}}, {32{lower_half}}};

  mem_tile_bank u_tile_bank (
    .clk     (clk),
    .rd_en   (macro_read),
    .rd_addr (macro_read_word),
    .rd_data (read_data),
    .wr_en   (macro_write),
    .wr_addr (macro_write_word),
    .wr_data (macro_write_data),
    .wr_mask (macro_write_mask)
  );

endmodule
