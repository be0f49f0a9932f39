# dmm_tile placement: slice columns, scan stitch, timing-driven global
# placement, repair and detailed placement

source flow/dmm_tile/setup.tcl
source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl

read_db $build/floorplan.odb
read_sdc $sdc
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/dmm_tile/slice.tcl

# Scan chain
# A first placement by wire length alone gives the flops' places for the
# chain order.
global_placement -density $place_density
stitch_scan_chain scan_in scan_out $scan_strip
unslice_lanes

# Timing-driven placement and repair
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
flow_hook before_repair
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement

# Reports
estimate_parasitics -placement
report_cell_mix $build/place_cells.txt
set handle [open $build/place_timing.txt w]
puts $handle [format "wns_ps %.1f" [worst_slack -max]]
puts $handle [format "tns_ps %.1f" [total_negative_slack -max]]
close $handle
report_checks -path_delay max -group_path_count 30 -format end > $build/place_ends.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} > $build/place_paths.txt
report_design_area > $build/place_area.txt

write_db $build/place.odb
write_def $build/place.def
