name,figure,value
gce_tile,bench_brick_cycles,5832
gce_tile,cell_area_um2,1707.77
gce_tile,core_area_um2,2834.35
gce_tile,die_area_um2,3069.96
gce_tile,excepted_endpoints,9
gce_tile,exceptions,5
gce_tile,hold_slack_ns,0.011246
gce_tile,period_ns,0.889
gce_tile,power_mw,6.53657
gce_tile,setup_slack_ns,0.107989
gce_tile,synth_cells,9470
gce_tile,timed_endpoints,7873
gce_tile,wire_length_um,47128.3
gce_tile_1250,bench_brick_cycles,5832
gce_tile_1250,cell_area_um2,1707.77
gce_tile_1250,core_area_um2,2834.35
gce_tile_1250,die_area_um2,3069.96
gce_tile_1250,excepted_endpoints,9
gce_tile_1250,exceptions,5
gce_tile_1250,hold_slack_ns,0.011246
gce_tile_1250,period_ns,0.8
gce_tile_1250,power_mw,7.26179
gce_tile_1250,setup_slack_ns,0.018989
gce_tile_1250,synth_cells,9470
gce_tile_1250,timed_endpoints,7873
gce_tile_1250,wire_length_um,47128.3
gce_top,bench_brick_cycles,5832
gce_top,cell_area_um2,3920.78
gce_top,core_area_um2,50407.1
gce_top,die_area_um2,52488
gce_top,excepted_endpoints,1128
gce_top,exceptions,11
gce_top,hold_slack_ns,0.012117
gce_top,max_delays_ns,5.889
gce_top,multicycles,3
gce_top,period_ns,0.889
gce_top,power_mw,108.615
gce_top,setup_slack_ns,0.110446
gce_top,synth_cells,16741
gce_top,timed_endpoints,20912
gce_top,wire_length_um,329441
gce_top_1250,bench_brick_cycles,5832
gce_top_1250,cell_area_um2,3920.78
gce_top_1250,core_area_um2,50407.1
gce_top_1250,die_area_um2,52488
gce_top_1250,excepted_endpoints,1128
gce_top_1250,exceptions,11
gce_top_1250,hold_slack_ns,0.012117
gce_top_1250,max_delays_ns,5.8
gce_top_1250,multicycles,3
gce_top_1250,period_ns,0.8
gce_top_1250,power_mw,116.848
gce_top_1250,setup_slack_ns,0.021446
gce_top_1250,synth_cells,16741
gce_top_1250,timed_endpoints,20912
gce_top_1250,wire_length_um,329441
