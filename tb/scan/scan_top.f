tb/scan/scan_top.sv
tb/scan/hge_part.sv
tb/models/ICGx2_ASAP7_75t_R.sv
rtl/macros/fakeram_256x64.sv
rtl/macros/fakeram7_256x256.sv
