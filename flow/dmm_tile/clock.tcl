# dmm_tile clock tree, then setup and hold repair against the built tree

source flow/dmm_tile/setup.tcl
set corners $repair_corners
source flow/common/setup.tcl
source flow/common/reports.tcl

read_db $build/place.odb
read_sdc $sdc
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root
set_propagated_clock [all_clocks]

# Port budgets follow the tree: with the tree built, the constraints give the
# port delays from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

repair_design
flow_hook before_repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_cell_mix $build/clock_cells.txt
set handle [open $build/clock_timing.txt w]
puts $handle [format "wns_ps %.1f" [worst_slack -max]]
puts $handle [format "tns_ps %.1f" [total_negative_slack -max]]
puts $handle [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $handle [format "hold_tns_ps %.1f" [total_negative_slack -min]]
close $handle
report_checks -path_delay max -group_path_count 30 -format end > $build/clock_ends.txt
report_checks -path_delay min -group_path_count 30 -format end > $build/clock_hold_ends.txt
report_clock_skew > $build/clock_skew.txt
report_design_area > $build/clock_area.txt

write_db $build/clock.odb
write_def $build/clock.def
