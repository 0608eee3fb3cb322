// ----------------------------------------------------------------------------
// part_cfg.sv: configuration port decode
// ----------------------------------------------------------------------------

module part_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic        idle,
  output logic        table_write,
  output logic [1:0]  table_select,
  output logic [7:0]  table_word,
  output logic [31:0] table_data
);

  // a write that arrives while a tile is in progress is dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write  <= 1'b0;
      table_select <= '0;
      table_word   <= '0;
      table_data   <= '0;
    end else begin
      table_write  <= cfg_valid && idle;
      table_select <= cfg_addr[9:8];
      table_word   <= cfg_addr[7:0];
      table_data   <= cfg_data;
    end
  end

endmodule
