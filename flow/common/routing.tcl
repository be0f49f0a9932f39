# Procedures of the routing and ECO stages of both levels

# Summary of one stage: setup at SS in the functional mode, hold at FF
# without a mode, so that the shift paths count too
proc report_stage {stage} {
  global report_dir sdc_file
  unset -nocomplain ::env(SIGNOFF_MODE)
  unset_case_analysis [get_ports scan_en]
  read_sdc $sdc_file
  set handle [open $report_dir/${stage}_timing.txt w]
  puts $handle [format "hold_wns_ps %.1f" [worst_slack -min -corner fast]]
  puts $handle [format "hold_tns_ps %.1f" [total_negative_slack -min -corner fast]]
  report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -digits 1 \
    > $report_dir/${stage}_hold_paths.txt
  set ::env(SIGNOFF_MODE) func
  read_sdc $sdc_file
  puts $handle [format "wns_ps %.1f" [worst_slack -max -corner slow]]
  puts $handle [format "tns_ps %.1f" [total_negative_slack -max -corner slow]]
  close $handle
  report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_paths.txt
  report_clock_skew -clocks clk -digits 1 -include_internal_latency > $report_dir/${stage}_skew.txt
  report_clock_skew -clocks clk -hold -digits 1 -include_internal_latency >> $report_dir/${stage}_skew.txt
  report_clock_latency -clocks clk -digits 1 -include_internal_latency >> $report_dir/${stage}_skew.txt
}

# Violations in a detailed-route report, none where the router wrote none
proc count_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $count
}

# Pins of every signal net, with the master and place of each instance
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Nets named in a detailed-route report
proc faulty_nets {file} {
  set nets {}
  if {[file exists $file]} {
    set handle [open $file]
    foreach {all name} [regexp -all -inline {net:(\S+)} [read $handle]] {
      if {$name ni {VDD VSS} && $name ni $nets} {
        lappend nets $name
      }
    }
    close $handle
  }
  return $nets
}

# Signal nets with a pin within margin (um) of a detailed-route violation.
# The router left the same knot after its own rounds and after routing the
# faulty net alone, so its neighbours are routed again with it.
proc nets_near_violations {file margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set windows {}
  if {[file exists $file]} {
    set handle [open $file]
    foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} [read $handle]] {
      lappend windows [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
        expr {round($value * $dbu)}
      }]
    }
    close $handle
  }
  set nets {}
  if {[llength $windows] == 0} {
    return $nets
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found || [$net getName] in $nets} {
          continue
        }
        if {[[$inst getMaster] isBlock] && ($x < $x0 || $x > $x1 || $y < $y0 || $y > $y1)} {
          continue
        }
        lappend nets [$net getName]
      }
    }
  }
  return $nets
}
