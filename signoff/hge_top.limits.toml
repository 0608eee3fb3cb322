# Chachalaca-HGE top level: limits from the block implementation specification
kind = "block"
kit = "asap7"
cells = 56000                       # ceiling: twice the estimate of 28,000

[limits]
ir_drop_pct = 1.5                   # share of the 2.5% per rail; each partition holds 1.0%

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 0.714                # longest bound on a crossing or asynchronous input

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714                   # 1.4 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0                    # APB at 100 MHz, asynchronous
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                     # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.27]
output_ns = [0.0, 0.27]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[power]
macro_mw.fakeram7_256x256 = 3.0
macro_mw.fakeram_256x64 = 1.2

[[goal]]
figure = "bench_tile_interval_cycles"
max = 8454                          # 1080p at 180 fields a second, 920 tiles of 48 x 48 a field

[[goal]]
figure = "bench_points_per_tile"
min = 270

[[goal]]
figure = "die_area_um2"
max = 130348                        # outline at RTL freeze: 395.388 x 329.670 um (1.2:1)
