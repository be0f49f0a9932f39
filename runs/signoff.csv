name,figure,value
dmm_tile,cell_area_um2,9527.11
dmm_tile,core_area_um2,12719.7
dmm_tile,die_area_um2,13291.2
dmm_tile,excepted_endpoints,0
dmm_tile,exceptions,1
dmm_tile,hold_slack_ns,0.009574
dmm_tile,period_ns,0.714
dmm_tile,power_mw,30.7337
dmm_tile,setup_slack_ns,0.010064
dmm_tile,synth_cells,50869
dmm_tile,timed_endpoints,44000
dmm_tile,wire_length_um,289087
dmm_tile_recover,cell_area_um2,9527.11
dmm_tile_recover,core_area_um2,12719.7
dmm_tile_recover,die_area_um2,13291.2
dmm_tile_recover,excepted_endpoints,0
dmm_tile_recover,exceptions,1
dmm_tile_recover,hold_slack_ns,0.009574
dmm_tile_recover,period_ns,0.714
dmm_tile_recover,power_mw,30.7225
dmm_tile_recover,setup_slack_ns,0.010064
dmm_tile_recover,synth_cells,50869
dmm_tile_recover,timed_endpoints,44000
dmm_tile_recover,wire_length_um,289087
gorgonea_dmm,bench_l3_batch_cycles,128
gorgonea_dmm,bench_lanes_per_tile,1
gorgonea_dmm,cell_area_um2,16297
gorgonea_dmm,core_area_um2,37248.4
gorgonea_dmm,die_area_um2,159290
gorgonea_dmm,excepted_endpoints,548
gorgonea_dmm,exceptions,7
gorgonea_dmm,hold_slack_ns,0.011151
gorgonea_dmm,l3_lane_cycles,128
gorgonea_dmm,max_delays_ns,10.714
gorgonea_dmm,period_ns,0.714
gorgonea_dmm,power_mw,379.667
gorgonea_dmm,setup_slack_ns,0.00377
gorgonea_dmm,synth_cells,81071
gorgonea_dmm,timed_endpoints,95504
gorgonea_dmm,wire_length_um,1.10537e+06
gorgonea_dmm_recover,bench_l3_batch_cycles,128
gorgonea_dmm_recover,bench_lanes_per_tile,1
gorgonea_dmm_recover,cell_area_um2,16767.6
gorgonea_dmm_recover,core_area_um2,37248.4
gorgonea_dmm_recover,die_area_um2,159290
gorgonea_dmm_recover,excepted_endpoints,552
gorgonea_dmm_recover,exceptions,7
gorgonea_dmm_recover,hold_slack_ns,0.008438
gorgonea_dmm_recover,l3_lane_cycles,128
gorgonea_dmm_recover,max_delays_ns,10.714
gorgonea_dmm_recover,period_ns,0.714
gorgonea_dmm_recover,power_mw,383.614
gorgonea_dmm_recover,setup_slack_ns,0.00377
gorgonea_dmm_recover,synth_cells,82205
gorgonea_dmm_recover,timed_endpoints,96728
gorgonea_dmm_recover,wire_length_um,1.14115e+06
gorgonea_dmm_trim,bench_l3_batch_cycles,128
gorgonea_dmm_trim,bench_lanes_per_tile,1
gorgonea_dmm_trim,cell_area_um2,16297
gorgonea_dmm_trim,core_area_um2,37248.4
gorgonea_dmm_trim,die_area_um2,159290
gorgonea_dmm_trim,excepted_endpoints,548
gorgonea_dmm_trim,exceptions,7
gorgonea_dmm_trim,hold_slack_ns,0.011151
gorgonea_dmm_trim,l3_lane_cycles,128
gorgonea_dmm_trim,max_delays_ns,10.714
gorgonea_dmm_trim,period_ns,0.714
gorgonea_dmm_trim,power_mw,379.667
gorgonea_dmm_trim,setup_slack_ns,0.00377
gorgonea_dmm_trim,synth_cells,81071
gorgonea_dmm_trim,timed_endpoints,95504
gorgonea_dmm_trim,wire_length_um,1.10537e+06
