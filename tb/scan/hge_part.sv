// ----------------------------------------------------------------------------
// hge_part.sv: partition stand-in for the top-level scan bench
// ----------------------------------------------------------------------------

module hge_part (
  input  logic         clk,
  input  logic         rst_n,
  output logic         pt_req,
  input  logic         pt_valid,
  input  logic [28:0]  pt_data,
  output logic         kr_req,
  output logic [5:0]   kr_bin,
  output logic [3:0]   kr_row,
  input  logic         kr_valid,
  input  logic [255:0] kr_data,
  input  logic         cfg_valid,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_data,
  input  logic         smp_credit,
  output logic         smp_valid,
  output logic [31:0]  smp_data,
  output logic         smp_last,
  output logic         st_ready,
  output logic         st_busy,
  output logic         st_done,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  assign pt_req    = 1'b0;
  assign kr_req    = 1'b0;
  assign kr_bin    = '0;
  assign kr_row    = '0;
  assign smp_valid = 1'b0;
  assign smp_data  = '0;
  assign smp_last  = 1'b0;
  assign st_ready  = 1'b0;
  assign st_busy   = 1'b0;
  assign st_done   = 1'b0;

  // each chain passes straight through
  assign scan_out  = scan_in;

endmodule
