// ----------------------------------------------------------------------------
// kernel_write_check.sv: kernel write data stable before each write
// ----------------------------------------------------------------------------

module kernel_write_check (
  input  logic            clk,
  input  logic            scan_en,
  input  logic [1:0][1:0] mem_en,
  input  logic [1:0]      mem_we,
  input  logic [1:0][255:0] row,
  input  logic [31:0]     access_data,
  input  logic [2:0]      access_word
);

  logic              started;
  logic [1:0][255:0] row_before;
  logic [31:0]       data_before;
  logic [2:0]        word_before;

  always_ff @(posedge clk) begin
    started     <= 1'b1;
    row_before  <= row;
    data_before <= access_data;
    word_before <= access_word;
  end

  // functional mode
  always_comb begin
    assume (!scan_en);
  end

  // A macro row's write data is the merge of its row register with the word,
  // so the sources must not change in the cycle before the macro's write edge.
  for (genvar h = 0; h < 2; h++) begin : g_row
    always_comb begin
      if (started && mem_we[h] && mem_en[h] != 2'b00) begin
        assert (row[h] == row_before[h]);
        assert (access_data == data_before);
        assert (access_word == word_before);
      end
    end
  end

endmodule

bind hge_kernel kernel_write_check u_write_check (
  .clk         (clk),
  .scan_en     (scan_en),
  .mem_en      (mem_en),
  .mem_we      (mem_we),
  .row         (row),
  .access_data (access_data),
  .access_word (access_word)
);
