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
