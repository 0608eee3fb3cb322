// ----------------------------------------------------------------------------
// kernel_equiv.sv: kernel server against release 1.2, macros cut
// ----------------------------------------------------------------------------

module kernel_equiv #(
  parameter       CONTROL = 1,
  parameter [7:0] SLICES  = 8'hff,
  parameter       RDATA   = 1
) (
  input           clk,
  input           rst_n,
  input           reset_ahead_n,
  input  [3:0]    part_ready,
  input  [3:0]    kr_req,
  input  [23:0]   kr_bin,
  input  [15:0]   kr_row,
  input           access_valid,
  input           access_write,
  input  [12:0]   access_index,
  input  [31:0]   access_wdata,
  input  [1023:0] mem_rdata
);

  // Only this register has an initial value. Every register of the two
  // copies starts anywhere and is reset by the first clock edge.
  reg  started = 1'b0;
  wire core_rst_n = rst_n && started;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  // reference and candidate
  wire [3:0]    ref_kr_valid,  cand_kr_valid;
  wire [1023:0] ref_kr_data,   cand_kr_data;
  wire          ref_done,      cand_done;
  wire [31:0]   ref_rdata,     cand_rdata;
  wire [3:0]    ref_mem_clk,   cand_mem_clk;
  wire [3:0]    ref_mem_en,    cand_mem_en;
  wire [3:0]    ref_mem_we,    cand_mem_we;
  wire [31:0]   ref_mem_addr,  cand_mem_addr;
  wire [1023:0] ref_mem_wdata, cand_mem_wdata;

  hge_kernel_r12_pins reference (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .reset_ahead_n (reset_ahead_n),
    .scan_en       (1'b0),
    .part_ready    (part_ready),
    .kr_req        (kr_req),
    .kr_bin        (kr_bin),
    .kr_row        (kr_row),
    .kr_valid      (ref_kr_valid),
    .kr_data       (ref_kr_data),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_index  (access_index),
    .access_wdata  (access_wdata),
    .access_done   (ref_done),
    .access_rdata  (ref_rdata),
    .mem_clk       (ref_mem_clk),
    .mem_en        (ref_mem_en),
    .mem_we        (ref_mem_we),
    .mem_addr      (ref_mem_addr),
    .mem_wdata     (ref_mem_wdata),
    .mem_rdata     (mem_rdata)
  );

  hge_kernel_pins candidate (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .reset_ahead_n (reset_ahead_n),
    .scan_en       (1'b0),
    .part_ready    (part_ready),
    .kr_req        (kr_req),
    .kr_bin        (kr_bin),
    .kr_row        (kr_row),
    .kr_valid      (cand_kr_valid),
    .kr_data       (cand_kr_data),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_index  (access_index),
    .access_wdata  (access_wdata),
    .access_done   (cand_done),
    .access_rdata  (cand_rdata),
    .mem_clk       (cand_mem_clk),
    .mem_en        (cand_mem_en),
    .mem_we        (cand_mem_we),
    .mem_addr      (cand_mem_addr),
    .mem_wdata     (cand_mem_wdata),
    .mem_rdata     (mem_rdata)
  );

  // Checks start after the first clock edge, which resets both copies.
  // CONTROL selects the macro commands and the handshakes, SLICES the 32-bit
  // slices of kr_data and of the macro write data, RDATA access_rdata.
  genvar m, p, s;

  generate
    for (m = 0; m < 4; m = m + 1) begin : g_macro
      always @* begin
        if (started && CONTROL) begin
          assert (cand_mem_clk[m] == ref_mem_clk[m]);
          assert (cand_mem_en[m] == ref_mem_en[m]);
          if (ref_mem_en[m]) begin
            assert (cand_mem_we[m] == ref_mem_we[m]);
            assert (cand_mem_addr[8*m +: 8] == ref_mem_addr[8*m +: 8]);
          end
        end
      end

      for (s = 0; s < 8; s = s + 1) begin : g_slice
        always @* begin
          if (started && SLICES[s] && ref_mem_en[m] && ref_mem_we[m]) begin
            assert (cand_mem_wdata[256*m + 32*s +: 32] == ref_mem_wdata[256*m + 32*s +: 32]);
          end
        end
      end
    end

    for (p = 0; p < 4; p = p + 1) begin : g_port
      always @* begin
        if (started && CONTROL) begin
          assert (cand_kr_valid[p] == ref_kr_valid[p]);
        end
      end

      for (s = 0; s < 8; s = s + 1) begin : g_slice
        always @* begin
          if (started && SLICES[s]) begin
            assert (cand_kr_data[256*p + 32*s +: 32] == ref_kr_data[256*p + 32*s +: 32]);
          end
        end
      end
    end
  endgenerate

  always @* begin
    if (started && CONTROL) begin
      assert (cand_done == ref_done);
    end
    if (started && RDATA) begin
      assert (cand_rdata == ref_rdata);
    end
  end

endmodule
