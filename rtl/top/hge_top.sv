// ----------------------------------------------------------------------------
// hge_top.sv: hologram engine top level
// ----------------------------------------------------------------------------

module hge_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // point stream
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // phase stream
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  // register port
  input  logic [15:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Top chains 32 to 35 are stitched after placement, so RTL leaves their inputs open.
  input  logic [35:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0] scan_out
);

  // ---------------------------------------------------------------------------
  // resets
  // ---------------------------------------------------------------------------

  // core reset by region: 0 spine centre, 1 to 4 source FIFOs, 5 kernel
  // store, 6 output path
  logic       port_rst_n;
  logic [6:0] core_rst_n;
  logic       cross_rst_n;
  logic [3:0] part_rst_n;
  logic       apb_rst_n;

  hge_rst u_rst (
    .clk             (clk),
    .pclk            (pclk),
    .rst_n           (rst_n),
    .presetn         (presetn),
    .test_mode       (test_mode),
    .clk_port_rst_n  (port_rst_n),
    .clk_core_rst_n  (core_rst_n),
    .clk_cross_rst_n (cross_rst_n),
    .part_rst_n      (part_rst_n),
    .pclk_core_rst_n (apb_rst_n)
  );

  // ---------------------------------------------------------------------------
  // partition boundary
  // ---------------------------------------------------------------------------

  logic [3:0]        pt_req;
  logic [3:0]        pt_valid;
  logic [3:0][28:0]  pt_data;
  logic [3:0]        kr_req;
  logic [3:0][5:0]   kr_bin;
  logic [3:0][3:0]   kr_row;
  logic [3:0]        kr_valid;
  logic [3:0][255:0] kr_data;
  logic [3:0]        cfg_valid;
  logic [3:0][9:0]   cfg_addr;
  logic [3:0][31:0]  cfg_data;
  logic [3:0]        smp_credit;
  logic [3:0]        smp_valid;
  logic [3:0][31:0]  smp_data;
  logic [3:0]        smp_last;
  logic [3:0]        st_ready;
  logic [3:0]        st_busy;
  /* verilator lint_off UNUSEDSIGNAL */
  // Tile completion is taken from smp_last, a cycle ahead of st_done.
  logic [3:0]        st_done;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]        part_ready;

  // ---------------------------------------------------------------------------
  // register port
  // ---------------------------------------------------------------------------

  logic        cmd_valid;
  logic        cmd_write;
  logic [13:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        cmd_done;
  logic [31:0] cmd_rdata;
  logic        cmd_error;

  hge_apb u_apb (
    .pclk        (pclk),
    .prst_n      (apb_rst_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .rst_n       (core_rst_n[0]),
    .cross_rst_n (cross_rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_addr    (cmd_addr),
    .cmd_wdata   (cmd_wdata),
    .cmd_done    (cmd_done),
    .cmd_rdata   (cmd_rdata),
    .cmd_error   (cmd_error)
  );

  logic        kernel_valid;
  logic        kernel_write;
  logic [12:0] kernel_index;
  logic [31:0] kernel_wdata;
  logic        kernel_done;
  logic [31:0] kernel_rdata;
  logic        src_empty;
  logic [3:0]  fifo_empty;
  logic        out_empty;
  logic        tile_in;
  logic        record_error;
  logic        tile_out;
  logic        run;

  hge_regs u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n[0]),
    .reset_ahead_n (port_rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_write     (cmd_write),
    .cmd_addr      (cmd_addr),
    .cmd_wdata     (cmd_wdata),
    .cmd_done      (cmd_done),
    .cmd_rdata     (cmd_rdata),
    .cmd_error     (cmd_error),
    .kernel_valid  (kernel_valid),
    .kernel_write  (kernel_write),
    .kernel_index  (kernel_index),
    .kernel_wdata  (kernel_wdata),
    .kernel_done   (kernel_done),
    .kernel_rdata  (kernel_rdata),
    .st_ready      (st_ready),
    .st_busy       (st_busy),
    .part_ready    (part_ready),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .src_empty     (src_empty),
    .fifo_empty    (fifo_empty),
    .out_empty     (out_empty),
    .tile_in       (tile_in),
    .record_error  (record_error),
    .tile_out      (tile_out),
    .run           (run)
  );

  // ---------------------------------------------------------------------------
  // point path
  // ---------------------------------------------------------------------------

  logic [3:0]  push;
  logic [28:0] push_data;
  logic [3:0]  push_ready;

  hge_src u_src (
    .clk           (clk),
    .port_rst_n    (port_rst_n),
    .rst_n         (core_rst_n[0]),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .run           (run),
    .part_ready    (part_ready),
    .push_ready    (push_ready),
    .push          (push),
    .push_data     (push_data),
    .tile_in       (tile_in),
    .record_error  (record_error),
    .empty         (src_empty)
  );

  hge_fifo u_fifo0 (
    .clk        (clk),
    .rst_n      (core_rst_n[1]),
    .part_ready (part_ready[0]),
    .push       (push[0]),
    .push_data  (push_data),
    .push_ready (push_ready[0]),
    .empty      (fifo_empty[0]),
    .pt_req     (pt_req[0]),
    .pt_valid   (pt_valid[0]),
    .pt_data    (pt_data[0])
  );

  hge_fifo u_fifo1 (
    .clk        (clk),
    .rst_n      (core_rst_n[2]),
    .part_ready (part_ready[1]),
    .push       (push[1]),
    .push_data  (push_data),
    .push_ready (push_ready[1]),
    .empty      (fifo_empty[1]),
    .pt_req     (pt_req[1]),
    .pt_valid   (pt_valid[1]),
    .pt_data    (pt_data[1])
  );

  hge_fifo u_fifo2 (
    .clk        (clk),
    .rst_n      (core_rst_n[3]),
    .part_ready (part_ready[2]),
    .push       (push[2]),
    .push_data  (push_data),
    .push_ready (push_ready[2]),
    .empty      (fifo_empty[2]),
    .pt_req     (pt_req[2]),
    .pt_valid   (pt_valid[2]),
    .pt_data    (pt_data[2])
  );

  hge_fifo u_fifo3 (
    .clk        (clk),
    .rst_n      (core_rst_n[4]),
    .part_ready (part_ready[3]),
    .push       (push[3]),
    .push_data  (push_data),
    .push_ready (push_ready[3]),
    .empty      (fifo_empty[3]),
    .pt_req     (pt_req[3]),
    .pt_valid   (pt_valid[3]),
    .pt_data    (pt_data[3])
  );

  // ---------------------------------------------------------------------------
  // kernel store
  // ---------------------------------------------------------------------------

  hge_kernel u_kernel (
    .clk           (clk),
    .rst_n         (core_rst_n[5]),
    .reset_ahead_n (port_rst_n),
    .scan_en       (scan_en),
    .part_ready    (part_ready),
    .kr_req        (kr_req),
    .kr_bin        (kr_bin),
    .kr_row        (kr_row),
    .kr_valid      (kr_valid),
    .kr_data       (kr_data),
    .access_valid  (kernel_valid),
    .access_write  (kernel_write),
    .access_index  (kernel_index),
    .access_wdata  (kernel_wdata),
    .access_done   (kernel_done),
    .access_rdata  (kernel_rdata)
  );

  // ---------------------------------------------------------------------------
  // phase output
  // ---------------------------------------------------------------------------

  hge_out u_out (
    .clk           (clk),
    .port_rst_n    (port_rst_n),
    .rst_n         (core_rst_n[6]),
    .scan_en       (scan_en),
    .part_ready    (part_ready),
    .smp_credit    (smp_credit),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .smp_last      (smp_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .tile_out      (tile_out),
    .empty         (out_empty)
  );

  // ---------------------------------------------------------------------------
  // partitions
  // ---------------------------------------------------------------------------

  hge_part u_part0 (
    .clk        (clk),
    .rst_n      (part_rst_n[0]),
    .pt_req     (pt_req[0]),
    .pt_valid   (pt_valid[0]),
    .pt_data    (pt_data[0]),
    .kr_req     (kr_req[0]),
    .kr_bin     (kr_bin[0]),
    .kr_row     (kr_row[0]),
    .kr_valid   (kr_valid[0]),
    .kr_data    (kr_data[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_addr   (cfg_addr[0]),
    .cfg_data   (cfg_data[0]),
    .smp_credit (smp_credit[0]),
    .smp_valid  (smp_valid[0]),
    .smp_data   (smp_data[0]),
    .smp_last   (smp_last[0]),
    .st_ready   (st_ready[0]),
    .st_busy    (st_busy[0]),
    .st_done    (st_done[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_out[7:0])
  );

  hge_part u_part1 (
    .clk        (clk),
    .rst_n      (part_rst_n[1]),
    .pt_req     (pt_req[1]),
    .pt_valid   (pt_valid[1]),
    .pt_data    (pt_data[1]),
    .kr_req     (kr_req[1]),
    .kr_bin     (kr_bin[1]),
    .kr_row     (kr_row[1]),
    .kr_valid   (kr_valid[1]),
    .kr_data    (kr_data[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_addr   (cfg_addr[1]),
    .cfg_data   (cfg_data[1]),
    .smp_credit (smp_credit[1]),
    .smp_valid  (smp_valid[1]),
    .smp_data   (smp_data[1]),
    .smp_last   (smp_last[1]),
    .st_ready   (st_ready[1]),
    .st_busy    (st_busy[1]),
    .st_done    (st_done[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8])
  );

  hge_part u_part2 (
    .clk        (clk),
    .rst_n      (part_rst_n[2]),
    .pt_req     (pt_req[2]),
    .pt_valid   (pt_valid[2]),
    .pt_data    (pt_data[2]),
    .kr_req     (kr_req[2]),
    .kr_bin     (kr_bin[2]),
    .kr_row     (kr_row[2]),
    .kr_valid   (kr_valid[2]),
    .kr_data    (kr_data[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_addr   (cfg_addr[2]),
    .cfg_data   (cfg_data[2]),
    .smp_credit (smp_credit[2]),
    .smp_valid  (smp_valid[2]),
    .smp_data   (smp_data[2]),
    .smp_last   (smp_last[2]),
    .st_ready   (st_ready[2]),
    .st_busy    (st_busy[2]),
    .st_done    (st_done[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16])
  );

  hge_part u_part3 (
    .clk        (clk),
    .rst_n      (part_rst_n[3]),
    .pt_req     (pt_req[3]),
    .pt_valid   (pt_valid[3]),
    .pt_data    (pt_data[3]),
    .kr_req     (kr_req[3]),
    .kr_bin     (kr_bin[3]),
    .kr_row     (kr_row[3]),
    .kr_valid   (kr_valid[3]),
    .kr_data    (kr_data[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_addr   (cfg_addr[3]),
    .cfg_data   (cfg_data[3]),
    .smp_credit (smp_credit[3]),
    .smp_valid  (smp_valid[3]),
    .smp_data   (smp_data[3]),
    .smp_last   (smp_last[3]),
    .st_ready   (st_ready[3]),
    .st_busy    (st_busy[3]),
    .st_done    (st_done[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24])
  );

  // top chains are stitched after placement
  assign scan_out[35:32] = '0;

endmodule
