name,figure,value
gce_tile,bench_brick_cycles,5832
gce_tile,cell_area_um2,1666.3
gce_tile,core_area_um2,2709.78
gce_tile,die_area_um2,2940.26
gce_tile,excepted_endpoints,9
gce_tile,exceptions,5
gce_tile,hold_slack_ns,0.011393
gce_tile,period_ns,0.889
gce_tile,power_mw,6.38943
gce_tile,setup_slack_ns,0.028559
gce_tile,synth_cells,9021
gce_tile,timed_endpoints,7873
gce_tile,wire_length_um,44671.3
gce_top,bench_brick_cycles,5832
gce_top,cell_area_um2,3829.67
gce_top,core_area_um2,50407.1
gce_top,die_area_um2,52488
gce_top,excepted_endpoints,1118
gce_top,exceptions,11
gce_top,hold_slack_ns,0.011588
gce_top,max_delays_ns,5.889
gce_top,multicycles,3
gce_top,period_ns,0.889
gce_top,power_mw,106.847
gce_top,setup_slack_ns,0.056162
gce_top,synth_cells,16863
gce_top,timed_endpoints,20892
gce_top,wire_length_um,319181
gce_top_stall_input,bench_brick_cycles,5832
gce_top_stall_input,cell_area_um2,3810.88
gce_top_stall_input,core_area_um2,50407.1
gce_top_stall_input,die_area_um2,52488
gce_top_stall_input,excepted_endpoints,1120
gce_top_stall_input,exceptions,11
gce_top_stall_input,hold_slack_ns,0.012336
gce_top_stall_input,max_delays_ns,5.889
gce_top_stall_input,multicycles,3
gce_top_stall_input,period_ns,0.889
gce_top_stall_input,power_mw,106.882
gce_top_stall_input,setup_slack_ns,0.048498
gce_top_stall_input,synth_cells,16978
gce_top_stall_input,timed_endpoints,20896
gce_top_stall_input,wire_length_um,319355
