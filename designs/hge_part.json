{
  "top": "hge_part",
  "files": [
    "rtl/hge_pkg.sv",
    "rtl/lib/cg_icg.sv",
    "rtl/lib/mem_tile_bank.sv",
    "rtl/lib/mem_tf.sv",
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
    "rtl/part/part_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tb_part",
    "files": [
      "model/hge_model_pkg.sv",
      "tb/tb_part.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=splat_single +verilator+rand+reset+2",
      "+test=splat_window_edges +verilator+rand+reset+2",
      "+test=overlap_order +seed=3 +verilator+rand+reset+2",
      "+test=overlap_order +seed=7 +row_delay=4 +verilator+rand+reset+2",
      "+test=back_to_back +seed=2 +slot=3 +turn_delay=16000 +verilator+rand+reset+2",
      "+test=back_to_back +seed=4 +credits=48 +sink=14 +verilator+rand+reset+2",
      "+test=reset_mid_splat +seed=5 +verilator+rand+reset+2",
      "+test=reset_mid_pass +seed=6 +verilator+rand+reset+2",
      "+test=nyquist +verilator+rand+reset+2",
      "+test=table_write_edges +verilator+rand+reset+2",
      "+test=workload +seed=1 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hge_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/hge_part_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
