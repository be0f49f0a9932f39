# Procedures of the top's routing and ECO stages

source $repo_dir/flow/common/routing.tcl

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
