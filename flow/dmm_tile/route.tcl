# dmm_tile routing on M1 to M6, clear of the reserved M6 bands

source flow/dmm_tile/setup.tcl
set corners $repair_corners
source flow/common/setup.tcl
source flow/common/reports.tcl

read_db $build/clock.odb
set ::clock_tree_built 1
read_sdc $sdc
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

filler_placement $fill_cells
check_placement

global_route -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing
flow_hook before_repair
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $build/route_drc.rpt -verbose 0

# The database goes out before extraction, which drops the router's patches
write_db $build/route.odb
write_def $build/route.def
write_verilog $build/route.v

# Reports, on extracted wires and with the port delays taken again from the
# registers' mean clock arrival on them
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/route.spef
read_spef $build/route.spef
read_sdc $sdc
report_cell_mix $build/route_cells.txt
set handle [open $build/route_timing.txt w]
puts $handle [format "wns_ps %.1f" [worst_slack -max]]
puts $handle [format "tns_ps %.1f" [total_negative_slack -max]]
puts $handle [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $handle [format "hold_tns_ps %.1f" [total_negative_slack -min]]
close $handle
report_checks -path_delay max -group_path_count 30 -format end > $build/route_ends.txt
report_checks -path_delay min -group_path_count 30 -format end > $build/route_hold_ends.txt
report_design_area > $build/route_area.txt
