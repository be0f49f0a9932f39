# Top ECO on the routed database: timing repair on extracted wires, then the
# router again on the nets that it touched and on those it left faulty

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source $repo_dir/flow/common/reports.tcl
source $flow_dir/routing.tcl
set ::clock_tree_built 1
open_design route
set_layers
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report_dir $out_dir/reports
file mkdir $report_dir

set instances_before {}
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins]

# Repair on the route's extracted wires
# Setup in the functional mode; hold without a mode, with scan_en's own
# setup set aside as in the earlier stages. The margins are smaller than the
# earlier stages' because these wires are the ones sign-off extracts.
# A route left with shorts has no extraction, and the repair then works on
# the global routes.
remove_fillers
global_route -start_incremental
if {[file exists $out_dir/route.spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/route.spef
  }
} else {
  puts "eco: the route has no extraction, repair on the global routes"
  estimate_parasitics -global_routing
}
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
flow_hook before_repair
repair_timing -setup -skip_pin_swap -setup_margin [setting ECO_SETUP_MARGIN 5]
unset ::env(SIGNOFF_MODE)
unset_case_analysis [get_ports scan_en]
read_sdc $sdc_file
set_false_path -setup -from [get_ports scan_en]
repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN 5]
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
repair_timing -setup -skip_pin_swap -setup_margin [setting ECO_SETUP_MARGIN 5]

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $instances_before $name]
      && [dict get $instances_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Wires of nets whose pins changed or moved, and of the route's faulty nets,
# are removed and routed again
set pins_after [net_pins]
set rerouted {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend rerouted $name
  }
}
foreach name [concat [faulty_nets $report_dir/route_drc.rpt] \
    [nets_near_violations $report_dir/route_drc.rpt [setting ECO_DRC_MARGIN 3.0]]] {
  if {$name ni $rerouted} {
    lappend rerouted $name
  }
}
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $rerouted] nets routed again, [llength [dict keys $pins_after]] signal nets in all"
global_route -end_incremental

filler_placement $fill_cells
check_placement
global_connect

detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1 \
  -droute_end_iter [setting ROUTE_ITERATIONS 64]

write_db $out_dir/eco.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# Reports on extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/final.spef
}
report_stage eco
set handle [open $report_dir/eco_timing.txt a]
puts $handle "rerouted_nets [llength $rerouted]"
puts $handle "router_drc [count_violations $report_dir/eco_drc.rpt]"
close $handle
report_cell_mix $report_dir/eco_cells.txt
