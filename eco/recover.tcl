# Procedures of the power and area recovery of both levels

# Flavours
# A cell name gives its family, drive and threshold voltage. Only whole
# drives are used, since the flow bars the fractional ones.
set vt_rank {SL 0 L 1 R 2}

proc cell_parts {name} {
  if {![regexp {^(.+?)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $name all family drive suffix vt]} {
    return {}
  }
  return [list $family $drive $vt]
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  expr {double([$master getWidth]) * [$master getHeight]}
}

proc barred {name} {
  global dont_use scan_masters
  if {$name in $scan_masters} {
    return 0
  }
  foreach pattern $dont_use {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Smaller or slower twins of each library cell, the smallest area first and
# the highest threshold voltage first among equals. A twin must have the
# same pin shapes, so that every wire stays as routed: in this kit that
# leaves the threshold-voltage twins of the same drive.
proc build_alternatives {} {
  global alternatives vt_rank
  set families {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      set parts [cell_parts $name]
      if {$parts eq {} || [$master getType] ne "CORE" || [barred $name]} {
        continue
      }
      dict lappend families [lindex $parts 0] $name
    }
  }
  set alternatives {}
  dict for {family names} $families {
    foreach name $names {
      lassign [cell_parts $name] - drive vt
      set area [master_area $name]
      set options {}
      foreach other $names {
        lassign [cell_parts $other] - other_drive other_vt
        set other_area [master_area $other]
        if {$other eq $name || $other_drive > $drive || $other_area > $area
            || [dict get $vt_rank $other_vt] < [dict get $vt_rank $vt] || ![same_pins $name $other]} {
          continue
        }
        lappend options [list $other $other_area [expr {-[dict get $vt_rank $other_vt]}]]
      }
      set options [lsort -real -index 2 $options]
      dict set alternatives $name [lmap option [lsort -real -index 1 $options] {lindex $option 0}]
    }
  }
}

# Cones behind the ports
# Instances that a data port reaches through logic, and the registers where
# that logic ends. Their delays are in the level's timing views, so the
# recovery leaves them alone.
proc sequential {inst} {
  regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc port_cones {ports} {
  set block [ord::get_db_block]
  set logic {}
  set registers {}
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] ni $ports} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward $net
    } else {
      lappend backward $net
    }
  }
  set seen {}
  while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {[sequential $inst]} {
        dict set registers $name 1
      } elseif {![[$inst getMaster] isBlock]} {
        dict set logic $name 1
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend forward [$out getNet]
          }
        }
      }
    }
  }
  set seen {}
  while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {[sequential $inst]} {
        dict set registers $name 1
      } elseif {![[$inst getMaster] isBlock]} {
        dict set logic $name 1
        foreach in [$inst getITerms] {
          if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
            lappend backward [$in getNet]
          }
        }
      }
    }
  }
  return [list $logic $registers]
}

# Clock nets that reach a register among the given ones
proc register_leaves {registers} {
  set leaves {}
  foreach name [dict keys $registers] {
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
        dict set leaves [[$iterm getNet] getName] 1
      }
    }
  }
  return $leaves
}

proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc clock_leaf {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

# Slack of an instance
# Setup is taken at the outputs, which every path through the cell crosses;
# hold at every pin.
proc instance_slack {inst side} {
  set worst 1e30
  set property [expr {$side eq "max" ? "slack_max" : "slack_min"}]
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set direction [get_property $pin direction]
    if {$side eq "max" && $direction ne "output"} {
      continue
    }
    if {$direction ni {input output}} {
      continue
    }
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Setup slack of the cones behind a net
# A twin with another input capacitance or drive changes delay and slew on
# the net of each driver of its inputs, and from there slew reaches every
# path of that net's fanout cone, paths that only merge into the cone
# included. A cell is therefore judged by the worst pin in the cones of its
# input nets, not only by its own paths. Endpoints under the setup floor are
# kept with their slack, which the recovery must leave exactly as it was.
proc endpoint_cell {cell} {
  set master [get_property $cell ref_name]
  expr {![string match *_ASAP7_75t_* $master] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]}
}

proc cone_slack {net} {
  global cone_slacks protected_endpoints protect_below
  set name [get_full_name $net]
  if {[dict exists $cone_slacks $name]} {
    return [dict get $cone_slacks $name]
  }
  dict set cone_slacks $name 1e30
  set worst 1e30
  foreach port [get_ports -quiet -of_objects $net -filter "direction==output"] {
    set slack [get_property $port slack_max]
    if {$slack ne "" && abs($slack) < 1e20} {
      set worst [expr {min($worst, $slack)}]
      if {$slack < $protect_below} {
        lappend protected_endpoints $port $slack
      }
    }
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && abs($slack) < 1e20} {
      set worst [expr {min($worst, $slack)}]
    } else {
      set slack ""
    }
    if {[endpoint_cell $cell]} {
      if {$slack ne "" && $slack < $protect_below} {
        lappend protected_endpoints $pin $slack
      }
      continue
    }
    foreach out [get_pins -quiet -of_objects $cell -filter "direction==output"] {
      foreach next [get_nets -quiet -of_objects $out] {
        if {$next eq "NULL"} {
          continue
        }
        set worst [expr {min($worst, [cone_slack $next])}]
      }
    }
  }
  dict set cone_slacks $name $worst
  return $worst
}

proc input_cone_slack {inst} {
  set clocked {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      lappend clocked [[$iterm getMTerm] getName]
    }
  }
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
    if {[get_property $pin lib_pin_name] in $clocked} {
      continue
    }
    foreach net [get_nets -quiet -of_objects $pin] {
      if {$net eq "NULL"} {
        continue
      }
      set worst [expr {min($worst, [cone_slack $net])}]
    }
  }
  return $worst
}

proc protected_losses {} {
  global protected_endpoints
  set losses {}
  foreach {object before} $protected_endpoints {
    set after [get_property $object slack_max]
    if {$after < $before - 1e-4} {
      lappend losses [format "%s %.4f to %.4f ps" [get_full_name $object] $before $after]
    }
  }
  return $losses
}

# Hold slack at the drivers of an instance's inputs, which a twin with
# another input capacitance speeds up or slows down for their other loads
proc driver_holds {inst} {
  set holds {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        lappend holds [get_full_name $driver] [get_property $driver slack_min]
      }
    }
  }
  return $holds
}

proc drivers_keep_hold {holds bound} {
  foreach {name before} $holds {
    if {$before eq "" || $before > $bound} {
      continue
    }
    set after [get_property [get_pins $name] slack_min]
    if {$after < $before} {
      return 0
    }
  }
  return 1
}

proc limit_counts {} {
  list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}

# Worst slew on the nets that an instance drives
proc driven_slew {inst} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach other [get_pins -quiet -of_objects $net] {
        set slew [get_property $other slew_max]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
    }
  }
  return $worst
}

# Recovery
# A candidate whose input cones reach a pin under the setup floor stays as
# it is. Each other candidate takes the first twin under which its own paths
# keep the setup floor, its hold slack stays at the hold floor (or where it was), the
# drivers of its inputs lose no hold slack where that is under the driver
# bound, the nets it drives switch within the slew bound (or no slower than
# before), and the worst setup and hold slack of the level stay where they
# were. The driver bound is there because flat timing of the top reads hold
# on the scan paths a few ps below sign-off, and a twin with a smaller input
# capacitance speeds up the scan path that leaves the same driver.
# Slew and load limits are also counted over the whole level after every
# batch, and a batch that adds a violation is taken back whole.
set slew_bound 100.0
set driver_hold_bound 50.0

proc recover {candidates setup_floor hold_floor} {
  global alternatives slew_bound driver_hold_bound cone_slacks protected_endpoints protect_below
  set block [ord::get_db_block]
  set base_setup [worst_slack -max]
  set base_hold [worst_slack -min]
  set base_limits [limit_counts]
  set cone_slacks {}
  set protected_endpoints {}
  set protect_below $setup_floor
  set ranked {}
  set cone_bound 0
  foreach name $candidates {
    set inst [$block findInst $name]
    set slack [instance_slack $inst max]
    if {$slack < $setup_floor} {
      continue
    }
    if {[input_cone_slack $inst] < $setup_floor} {
      incr cone_bound
      continue
    }
    lappend ranked [list $name $slack]
  }
  puts "recover: [llength $ranked] candidates over the floor, $cone_bound more held by their input cones,\
    [expr {[llength $protected_endpoints] / 2}] endpoint visits under the floor kept"
  set changes {}
  set batch {}
  set tried 0
  foreach entry [lsort -real -decreasing -index 1 $ranked] {
    set name [lindex $entry 0]
    set inst [$block findInst $name]
    set before [[$inst getMaster] getName]
    if {![dict exists $alternatives $before]} {
      continue
    }
    set hold_before [instance_slack $inst min]
    set slew_before [driven_slew $inst]
    set drivers [driver_holds $inst]
    foreach twin [dict get $alternatives $before] {
      replace_cell [get_cells $name] $twin
      set setup [instance_slack $inst max]
      set hold [instance_slack $inst min]
      if {$setup >= $setup_floor && $hold >= min($hold_floor, $hold_before)
          && [drivers_keep_hold $drivers $driver_hold_bound]
          && [driven_slew $inst] <= max($slew_bound, $slew_before)
          && [worst_slack -max] >= $base_setup && [worst_slack -min] >= $base_hold} {
        lappend batch [list $name $before $twin]
        break
      }
      replace_cell [get_cells $name] $before
    }
    if {[llength $batch] >= 250} {
      lappend changes {*}[settle_batch $batch $base_limits $base_setup $base_hold]
      set batch {}
    }
    if {[incr tried] % 5000 == 0} {
      puts "recover: $tried of [llength $ranked] tried, [expr {[llength $changes] + [llength $batch]}] changed"
    }
  }
  lappend changes {*}[settle_batch $batch $base_limits $base_setup $base_hold]
  set losses [protected_losses]
  if {[llength $losses]} {
    error "recover: [llength $losses] endpoints under the floor lost setup slack, first [lrange $losses 0 4]"
  }
  return $changes
}

proc settle_batch {batch base_limits base_setup base_hold} {
  if {[limit_counts] eq $base_limits} {
    return $batch
  }
  puts "recover: a batch of [llength $batch] breaks a limit ([limit_counts] against $base_limits) and is taken back"
  foreach change [lreverse $batch] {
    lassign $change name before twin
    replace_cell [get_cells $name] $before
  }
  if {[limit_counts] ne $base_limits || [worst_slack -max] < $base_setup || [worst_slack -min] < $base_hold} {
    error "recover: taking the batch back did not restore the level"
  }
  return {}
}

proc pin_shapes {mterm} {
  lsort [lmap box [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]] {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
}

proc same_pins {first second} {
  set db [ord::get_db]
  set a [$db findMaster $first]
  set b [$db findMaster $second]
  if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
    return 0
  }
  foreach mterm [$a getMTerms] {
    set other [$b findMTerm [$mterm getName]]
    if {$other eq "NULL" || [pin_shapes $mterm] ne [pin_shapes $other]} {
      return 0
    }
  }
  return 1
}

# Agreement with sign-off
# Endpoint slacks of sign-off's timing facts (ns) against this timer's (ps):
# setup at SS, hold at the worse of SS and FF. Paths from or to a port are
# left out of the worst slack between registers.
proc signoff_slacks {file kind {registers_only 0}} {
  set slacks {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 2] ne $kind} {
      continue
    }
    set endpoint [lindex $fields 5]
    if {$registers_only && ([string first / $endpoint] < 0 || [string first / [lindex $fields 6]] < 0)} {
      continue
    }
    set slack [expr {1000.0 * [lindex $fields 4]}]
    if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
      dict set slacks $endpoint $slack
    }
  }
  close $handle
  return $slacks
}

proc endpoint_object {name} {
  set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
  if {[string first / $name] >= 0} {
    return [get_pins -quiet $pattern]
  }
  return [get_ports -quiet $pattern]
}

proc compare_slacks {slacks property} {
  set differences {}
  set missing 0
  dict for {endpoint slack} $slacks {
    set object [endpoint_object $endpoint]
    if {$object eq ""} {
      incr missing
      continue
    }
    set own [get_property $object $property]
    if {$own eq "" || abs($own) > 1e20} {
      incr missing
      continue
    }
    lappend differences [list $endpoint [expr {$own - $slack}] $slack $own]
  }
  if {$missing} {
    error "recover: $missing of [dict size $slacks] sign-off endpoints have no slack here"
  }
  return [lsort -real -index 1 $differences]
}

proc guard_band {signoff_dir file} {
  set setup [signoff_slacks $signoff_dir/timing/func/SS/sta.tsv setup]
  set hold [signoff_slacks $signoff_dir/timing/func/SS/sta.tsv hold]
  dict for {endpoint slack} [signoff_slacks $signoff_dir/timing/func/FF/sta.tsv hold] {
    if {![dict exists $hold $endpoint] || $slack < [dict get $hold $endpoint]} {
      dict set hold $endpoint $slack
    }
  }
  if {[dict size $setup] == 0 || [dict size $hold] == 0} {
    error "recover: no endpoint slack in $signoff_dir/timing/func"
  }
  set internal [signoff_slacks $signoff_dir/timing/func/SS/sta.tsv setup 1]
  set band [list internal_worst [tcl::mathfunc::min {*}[dict values $internal]]]
  set handle [open $file w]
  puts $handle [format "setup between registers and macros: sign-off worst %.3f ps" [dict get $band internal_worst]]
  foreach {kind slacks property} [list setup $setup slack_max hold $hold slack_min] {
    set differences [compare_slacks $slacks $property]
    set values [lmap entry $differences {lindex $entry 1}]
    set worst [tcl::mathfunc::min {*}[dict values $slacks]]
    set optimism [expr {max(0.0, [lindex $values end])}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set band ${kind}_worst $worst
    dict set band ${kind}_optimism $optimism
    puts $handle [format "%s: %d endpoints, sign-off worst %.3f ps, own minus sign-off from %.3f to %.3f ps, mean %.3f ps" \
      $kind [llength $values] $worst [lindex $values 0] [lindex $values end] $mean]
    foreach entry [lrange [lreverse $differences] 0 4] {
      puts $handle [format "  %s own %.3f sign-off %.3f" [lindex $entry 0] [lindex $entry 3] [lindex $entry 2]]
    }
  }
  close $handle
  return $band
}

# Summaries
proc timing_summary {} {
  lassign [limit_counts] slew cap
  list setup [worst_slack -max] hold [worst_slack -min] slew $slew cap $cap
}

proc cell_summary {} {
  set summary {cells 0 area 0.0 slvt 0}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] ne "CORE"} {
      continue
    }
    dict incr summary cells
    dict set summary area [expr {[dict get $summary area] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_SL $name]} {
      dict incr summary slvt
    }
  }
  return $summary
}

proc write_recovery_report {file changes skipped band setup_floor hold_floor cells_before cells_after
                            timing_before timing_after} {
  set kinds {}
  foreach change $changes {
    lassign $change name before twin
    lassign [cell_parts $before] family drive vt
    lassign [cell_parts $twin] - twin_drive twin_vt
    set kind [expr {[regexp {^(SDF|DFF)} $before] ? "register" : "logic"}]
    if {$twin_drive < $drive} {
      append kind " smaller"
    }
    if {$twin_vt ne $vt} {
      append kind " $vt to $twin_vt"
    }
    dict incr kinds $kind
  }
  set handle [open $file w]
  puts $handle [format "guard band: setup floor %.2f ps (sign-off worst %.3f, between registers %.3f, optimism %.3f), hold floor %.2f ps (sign-off worst %.3f, optimism %.3f)" \
    $setup_floor [dict get $band setup_worst] [dict get $band internal_worst] [dict get $band setup_optimism] \
    $hold_floor [dict get $band hold_worst] [dict get $band hold_optimism]]
  puts $handle "left out: $skipped"
  puts $handle "changed cells: [llength $changes]"
  dict for {kind count} $kinds {
    puts $handle "  $kind: $count"
  }
  foreach {label summary} [list before $cells_before after $cells_after] {
    puts $handle [format "cells %s: %d, area %.2f um2, SLVT %d (%.1f%%)" $label [dict get $summary cells] \
      [dict get $summary area] [dict get $summary slvt] [expr {100.0 * [dict get $summary slvt] / [dict get $summary cells]}]]
  }
  foreach {label summary} [list before $timing_before after $timing_after] {
    puts $handle [format "timing %s: setup %.3f ps, hold %.3f ps, slew violations %d, load violations %d" $label \
      [dict get $summary setup] [dict get $summary hold] [dict get $summary slew] [dict get $summary cap]]
  }
  puts $handle "# instance, cell before, cell after"
  foreach change $changes {
    puts $handle [join $change ,]
  }
  close $handle
}
