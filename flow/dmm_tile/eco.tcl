# dmm_tile ECO on the routed database: repair on the route's extracted wires,
# then the router again on the nets that the repair touched

source flow/dmm_tile/setup.tcl
set corners $repair_corners
source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/common/routing.tcl

read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $sdc
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set block [ord::get_db_block]
set sdc_file $sdc
set report_dir $build/reports
file mkdir $report_dir

# Cells by name, fill left out
proc cell_masters {} {
  global fill_cells
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $fill_cells} {
      dict set masters [$inst getName] $master
    }
  }
  return $masters
}

# Slew and load limit violations, counted without a mode
proc limit_violations {} {
  global sdc
  unset -nocomplain ::env(SIGNOFF_MODE)
  unset_case_analysis [get_ports scan_en]
  read_sdc $sdc
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

set instances_before [cell_masters]
set pins_before [net_pins]

# Margins
# Smaller than the earlier stages' because these wires are the ones sign-off
# extracts. ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps) override them, as at
# the top.
set eco_setup_margin 5
set eco_hold_margin 5
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set eco_setup_margin $::env(ECO_SETUP_MARGIN)
}
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}

# Timing on the route's extraction
foreach corner $corners {
  read_spef -corner $corner $build/route.spef
}
report_stage eco_input
lassign [limit_violations] slew_violations cap_violations
set route_violations [count_violations $build/route_drc.rpt]
set handle [open $report_dir/eco_input_timing.txt a]
puts $handle "slew_violations $slew_violations"
puts $handle "cap_violations $cap_violations"
puts $handle "router_drc $route_violations"
close $handle

# Repair
# Setup in the functional mode and hold without a mode, as in the earlier
# stages. Setup repair changes a few cells at a time and leaves placed cells
# where they are, and ends that meet the hold margin get no padding, so that
# only what misses is changed.
global_route -start_incremental
repair_design
flow_hook before_repair
set ::env(SIGNOFF_MODE) func
read_sdc $sdc
repair_timing -setup -skip_pin_swap -skip_cell_moves -few_cells -setup_margin $eco_setup_margin
unset ::env(SIGNOFF_MODE)
unset_case_analysis [get_ports scan_en]
read_sdc $sdc
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
set ::env(SIGNOFF_MODE) func
read_sdc $sdc
repair_timing -setup -skip_pin_swap -skip_cell_moves -few_cells -setup_margin $eco_setup_margin

# A repair that changed no cell, on a route without violations, leaves the
# database as the route wrote it, and final.def, final.v and final.spef are
# the routed tile's. The router then only checks it, for the flow gate.
if {[cell_masters] eq $instances_before && [net_pins] eq $pins_before && $route_violations == 0} {
  puts "eco: no cell changed and the route has no violations, the final files are the routed database's"
  global_route -end_incremental
  detailed_route -check_only -output_drc $report_dir/eco_drc.rpt -verbose 1
  write_db $build/eco.odb
  write_def $build/final.def
  write_verilog $build/final.v
  file copy -force $build/route.spef $build/final.spef
  set untouched 1
  set rerouted {}
} else {
  set untouched 0
  remove_fillers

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

  # Nets whose pins changed or moved, and those at the route's violations,
  # lose their wires and are routed again
  set pins_after [net_pins]
  set rerouted {}
  dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend rerouted $name
    }
  }
  set drc_margin 3.0
  foreach name [concat [faulty_nets $build/route_drc.rpt] \
      [nets_near_violations $build/route_drc.rpt $drc_margin]] {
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
  puts "eco: [llength $rerouted] nets routed again, [dict size $pins_after] signal nets in all"
  global_route -end_incremental

  filler_placement $fill_cells
  check_placement
  global_connect

  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1

  # The database goes out before extraction, which drops the router's patches
  write_db $build/eco.odb
  write_def $build/final.def
  write_verilog $build/final.v

  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build/final.spef
  foreach corner $corners {
    read_spef -corner $corner $build/final.spef
  }
}

# Changes
set instances_after [cell_masters]
set inserted {}
set resized {}
set removed {}
dict for {name master} $instances_after {
  if {![dict exists $instances_before $name]} {
    lappend inserted "inserted $name $master"
  } elseif {[dict get $instances_before $name] ne $master} {
    lappend resized "resized $name [dict get $instances_before $name] $master"
  }
}
dict for {name master} $instances_before {
  if {![dict exists $instances_after $name]} {
    lappend removed "removed $name $master"
  }
}
set handle [open $report_dir/eco_changes.txt w]
foreach line [concat $inserted $resized $removed [lmap name $rerouted {string cat "rerouted " $name}]] {
  puts $handle $line
}
if {$untouched} {
  puts $handle "none: final.def, final.v and final.spef hold the routed database unchanged"
}
close $handle
puts "eco: [llength $inserted] cells inserted, [llength $resized] resized, [llength $removed] removed"

# Reports on the final wires
report_stage eco
lassign [limit_violations] slew_violations cap_violations
set handle [open $report_dir/eco_timing.txt a]
puts $handle "slew_violations $slew_violations"
puts $handle "cap_violations $cap_violations"
puts $handle "inserted_cells [llength $inserted]"
puts $handle "resized_cells [llength $resized]"
puts $handle "removed_cells [llength $removed]"
puts $handle "rerouted_nets [llength $rerouted]"
puts $handle "router_drc [count_violations $report_dir/eco_drc.rpt]"
close $handle
report_cell_mix $report_dir/eco_cells.txt
