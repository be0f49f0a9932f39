# Top routing on M2 to M7, with M8 and M9 left to the power grid

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source $repo_dir/flow/common/reports.tcl
set ::clock_tree_built 1
open_design clock
set_layers
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $out_dir/reports
file mkdir $report_dir

source $flow_dir/routing.tcl

# Global route
# The adjustment is the placement's. The tiles' free M6 tracks are the only
# way across the tile columns, and the router finds them from the tiles'
# obstructions, so the e_* and w_* buses need no guides of their own.
set_global_routing_layer_adjustment M2-M7 [setting ROUTE_ADJUSTMENT 0.2]
global_route -allow_congestion -congestion_report_file $report_dir/route_congestion.rpt
set global_overflow [overflow $report_dir/route_congestion.rpt]
puts "route: global route overflow $global_overflow tracks"
estimate_parasitics -global_routing
report_stage global_route

# Repair on the global routes
global_route -start_incremental
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
estimate_parasitics -global_routing
flow_hook before_repair
repair_timing -setup -skip_pin_swap

# Without a mode scan_en is timed at the core clock, which its 17,000 loads
# can't meet, and hold repair then chases those setup misses through the
# whole spine. Shift runs at 10 ns, so they are set aside here.
unset ::env(SIGNOFF_MODE)
unset_case_analysis [get_ports scan_en]
read_sdc $sdc_file
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin [setting ROUTE_HOLD_MARGIN 10]

# Setup again in the functional mode, for what the hold cells took
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement
global_route -end_incremental

keep_m5_off_sram_pins

# Fill goes in before detailed routing, so that no filler or decap lands
# against a wire.
filler_placement $fill_cells
check_placement

# Detailed route
# A route that has not closed after ROUTE_ITERATIONS passes stops with its
# violations left in the report.
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1 \
  -droute_end_iter [setting ROUTE_ITERATIONS 64]

# The database goes out before extraction, which drops the router's patches
write_db $out_dir/route.odb
write_def $out_dir/route.def
write_verilog $out_dir/route.v

# Reports on extracted wires, one parasitics file read for each corner
# Extraction refuses wires that short, so a route left with shorts is timed
# on its global routes instead.
if {[catch {extract_parasitics -ext_model_file $rcx_rules} message]} {
  puts "route: no extraction ($message), timing on the global routes"
  estimate_parasitics -global_routing
} else {
  write_spef $out_dir/route.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/route.spef
  }
}
report_stage route
set handle [open $report_dir/route_timing.txt a]
puts $handle "global_route_overflow $global_overflow"
puts $handle "router_drc [count_violations $report_dir/route_drc.rpt]"
close $handle
report_cell_mix $report_dir/route_cells.txt
