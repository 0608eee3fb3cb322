{
  "top": "hge_top",
  "files": [
    "rtl/hge_pkg.sv",
    "rtl/lib/cg_icg.sv",
    "rtl/lib/mem_kernel.sv",
    "rtl/lib/mem_src_fifo.sv",
    "rtl/lib/mem_tf.sv",
    "rtl/lib/mem_tile_bank.sv",
    "rtl/lib/rst_bypass.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/part/hge_part.sv",
    "rtl/part/part_bank.sv",
    "rtl/part/part_cfg.sv",
    "rtl/part/part_fft.sv",
    "rtl/part/part_fft_cmul.sv",
    "rtl/part/part_fft_last.sv",
    "rtl/part/part_fft_loop.sv",
    "rtl/part/part_fft_octant.sv",
    "rtl/part/part_fft_reorder.sv",
    "rtl/part/part_fft_rotate.sv",
    "rtl/part/part_fft_stage.sv",
    "rtl/part/part_fft_swap.sv",
    "rtl/part/part_lane.sv",
    "rtl/part/part_pass.sv",
    "rtl/part/part_point.sv",
    "rtl/part/part_tf.sv",
    "rtl/part/part_xbar.sv",
    "rtl/top/hge_apb.sv",
    "rtl/top/hge_cordic.sv",
    "rtl/top/hge_fifo.sv",
    "rtl/top/hge_kernel.sv",
    "rtl/top/hge_out.sv",
    "rtl/top/hge_regs.sv",
    "rtl/top/hge_rst.sv",
    "rtl/top/hge_src.sv",
    "rtl/top/hge_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb_top",
    "files": [
      "model/hge_model_pkg.sv",
      "tb/tb_top.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +verilator+rand+reset+2",
      "+test=apb_reset_sweep +access=write +verilator+rand+reset+2",
      "+test=apb_reset_sweep +access=read +verilator+rand+reset+2",
      "+test=presetn_sweep +verilator+rand+reset+2",
      "+test=reset_streams +seed=4 +verilator+rand+reset+2",
      "+test=table_write_running +seed=2 +verilator+rand+reset+2",
      "+test=kernel_word_rmw +seed=3 +verilator+rand+reset+2",
      "+test=frame_registers +seed=7 +pclk_ns=9.996 +verilator+rand+reset+2",
      "+test=slow_sink +seed=5 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hge_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256",
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "hge_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/hge_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ]
}
