// ----------------------------------------------------------------------------
// mem_kernel_cut.sv: kernel macro wrapper as a proof cut point
// ----------------------------------------------------------------------------

// The proof removes every instance of this box and turns its pins into ports
// of the kernel server, so its read data is a free input of the proof.
(* blackbox *)
module mem_kernel (
  input  logic         clk,
  input  logic         en,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);
endmodule
