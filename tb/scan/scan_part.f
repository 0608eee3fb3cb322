tb/scan/scan_part.sv
tb/models/ICGx2_ASAP7_75t_R.sv
rtl/macros/fakeregfile_128x64.sv
rtl/macros/fakeram7_256x32.sv
