# Chachalaca-HGE partition: limits from the block implementation specification
kind = "block"
kit = "asap7"
cells = 140000                      # ceiling: twice the estimate of 70,000 at 16 lanes

[limits]
ir_drop_pct = 1.0                   # share of the 2.5% per rail; the top holds 1.5%

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714                   # 1.4 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                     # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.020]

[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_256x32 = 0.8

[[goal]]
figure = "die_area_um2"
max = 23927                         # outline at RTL freeze: 149.688 x 159.840 um, 62% utilization
