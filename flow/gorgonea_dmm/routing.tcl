# Procedures of the top's routing and ECO stages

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

# Overflow: tracks over capacity summed over the congestion report
proc overflow {file} {
  set total 0
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      incr total [expr {$usage - $capacity}]
    }
  }
  close $handle
  return $total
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

# M5 is kept off the strip over each SRAM's pin edge. The router otherwise
# reached a pin next to an SRAM supply pin from an M5 track above the SRAM,
# and its M4 stub into the SRAM ran against that supply pin.
proc keep_m5_off_sram_pins {} {
  global sram_macros
  set block [ord::get_db_block]
  set m5 [[$block getTech] findLayer M5]
  set strip [expr {round(0.25 * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_macros} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lassign [$iterm getAvgXY] found pin_x pin_y
        break
      }
    }
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
      odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]
    } else {
      odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
