tb/xcheck_top.sv
rtl/hge_pkg.sv
rtl/lib/cg_icg.sv
rtl/lib/mem_kernel.sv
rtl/lib/mem_src_fifo.sv
rtl/lib/mem_tf.sv
rtl/lib/mem_tile_bank.sv
rtl/lib/sync_2ff.sv
rtl/macros/fakeram7_256x256.sv
rtl/macros/fakeram7_256x32.sv
rtl/macros/fakeram_256x64.sv
rtl/macros/fakeregfile_128x64.sv
tb/models/ICGx2_ASAP7_75t_R.sv
