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

# Hold padding on late ends
# Hold repair in the earlier stages works on estimated wires and can pad an
# end far past its margin, at a cost in setup: a port input can keep over
# 30 ps of hold slack at FF behind a string of buffers while it misses setup
# at SS. On each end that misses setup, the hold buffers of its path are
# taken out, the last first, as long as the end's hold slack stays above the
# margin. Hold repair below pads again any end that the changed wires leave
# short.
proc path_report {args} {
  with_output_to_variable text [list report_checks {*}$args -digits 3]
  return $text
}

# An end is a register pin or an output port
proc end_object {end} {
  set pins [get_pins -quiet $end]
  if {[llength $pins] > 0} {
    return $pins
  }
  return [get_ports $end]
}

proc trim_hold_padding {margin} {
  global sdc_file
  set ::env(SIGNOFF_MODE) func
  read_sdc $sdc_file
  with_output_to_variable text {report_failing_paths -format tsv -bits -slack_max 0}
  set plans {}
  foreach line [lrange [split [string trim $text] \n] 1 end] {
    set end [lindex [split $line \t] 1]
    if {$end eq ""} {
      continue
    }
    set names {}
    foreach {match name} [regexp -all -inline {(hold[0-9]+)/Y} \
        [path_report -path_delay max -corner slow -to [end_object $end]]] {
      lappend names $name
    }
    if {$names ne ""} {
      dict set plans $end $names
    }
  }

  unset ::env(SIGNOFF_MODE)
  unset_case_analysis [get_ports scan_en]
  read_sdc $sdc_file
  set removed {}
  dict for {end names} $plans {
    set hold [path_report -path_delay min -corner fast -to [end_object $end]]
    if {![regexp {([-0-9.]+)\s+slack} $hold -> slack]} {
      error "eco: no hold path to $end"
    }
    set spare [expr {$slack - $margin}]
    foreach name [lreverse $names] {
      if {$name in $removed || ![regexp "\\s(\[0-9.\]+)\\s+\[0-9.\]+ \[v^\] $name/Y" $hold -> delay]} {
        continue
      }
      if {$delay <= $spare} {
        set spare [expr {$spare - $delay}]
        lappend removed $name
      }
    }
  }
  if {$removed ne ""} {
    remove_buffers [lmap name $removed {get_cells $name}]
  }
  puts "eco: [llength $removed] hold buffers taken out on [dict size $plans] late ends"
}
trim_hold_padding [setting ECO_HOLD_TRIM_MARGIN 10]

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
