name,figure,value
gce_tile,bench_brick_cycles,5832
gce_tile,cell_area_um2,1641.72
gce_tile,core_area_um2,2709.78
gce_tile,die_area_um2,2940.26
gce_tile,excepted_endpoints,9
gce_tile,exceptions,5
gce_tile,hold_slack_ns,0.011389
gce_tile,period_ns,0.889
gce_tile,power_mw,6.26673
gce_tile,setup_slack_ns,0.027955
gce_tile,synth_cells,9021
gce_tile,timed_endpoints,7873
gce_tile,wire_length_um,43976.2
gce_top,bench_brick_cycles,5832
gce_top,cell_area_um2,3800.9
gce_top,core_area_um2,50407.1
gce_top,die_area_um2,52488
gce_top,excepted_endpoints,1050
gce_top,exceptions,11
gce_top,hold_slack_ns,0.012444
gce_top,max_delays_ns,5.889
gce_top,multicycles,3
gce_top,period_ns,0.889
gce_top,power_mw,105.997
gce_top,setup_slack_ns,0.063023
gce_top,synth_cells,16645
gce_top,timed_endpoints,20744
gce_top,wire_length_um,314551
gce_top_eco,bench_brick_cycles,5832
gce_top_eco,cell_area_um2,3829.19
gce_top_eco,core_area_um2,50407.1
gce_top_eco,die_area_um2,52488
gce_top_eco,excepted_endpoints,1118
gce_top_eco,exceptions,11
gce_top_eco,hold_slack_ns,0.011993
gce_top_eco,max_delays_ns,5.889
gce_top_eco,multicycles,3
gce_top_eco,period_ns,0.889
gce_top_eco,power_mw,106.057
gce_top_eco,setup_slack_ns,0.043087
gce_top_eco,synth_cells,16751
gce_top_eco,timed_endpoints,20892
gce_top_eco,wire_length_um,317892
