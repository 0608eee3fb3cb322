name,figure,value
hge_part,bench_part_tile_cycles,32820
hge_part,bench_points_per_tile,270
hge_part,cell_area_um2,8691.49
hge_part,core_area_um2,21772.1
hge_part,die_area_um2,23926.1
hge_part,excepted_endpoints,0
hge_part,exceptions,2
hge_part,hold_slack_ns,0.015613
hge_part,period_ns,0.714
hge_part,power_mw,191.369
hge_part,setup_slack_ns,0.023039
hge_part,synth_cells,47015
hge_part,timed_endpoints,45470
hge_part,wire_length_um,351071
hge_top,bench_points_per_tile,270
hge_top,bench_sink14_interval_cycles,9278
hge_top,bench_slow_sink_interval_cycles,8205
hge_top,bench_tile_interval_cycles,8205
hge_top,cell_area_um2,4893.31
hge_top,core_area_um2,29676.2
hge_top,die_area_um2,128372
hge_top,excepted_endpoints,2412
hge_top,exceptions,12
hge_top,hold_slack_ns,0.007766
hge_top,max_delays_ns,0.714
hge_top,multicycles,3
hge_top,period_ns,0.714
hge_top,power_mw,304.834
hge_top,setup_slack_ns,0.018411
hge_top,synth_cells,25918
hge_top,timed_endpoints,31654
hge_top,wire_length_um,435271
