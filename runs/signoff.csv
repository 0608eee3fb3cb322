name,figure,value
hge_part,bench_part_tile_cycles,32820
hge_part,bench_points_per_tile,270
hge_part,cell_area_um2,8492.81
hge_part,core_area_um2,21772.1
hge_part,die_area_um2,23926.1
hge_part,excepted_endpoints,0
hge_part,exceptions,2
hge_part,hold_slack_ns,0.016339
hge_part,period_ns,0.714
hge_part,power_mw,190.652
hge_part,setup_slack_ns,0.019744
hge_part,synth_cells,46150
hge_part,timed_endpoints,45466
hge_part,wire_length_um,340265
