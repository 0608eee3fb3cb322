// ----------------------------------------------------------------------------
// mem_kernel.sv: kernel store quarter, 256 x 256 single-port
// ----------------------------------------------------------------------------

module mem_kernel (
  input  logic         clk,
  input  logic         en,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  fakeram7_256x256 u_mem (
    .clk     (clk),
    .ce_in   (en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
