# Reports shared by the stages of both levels

# Standard cells, flops, area and the share of each threshold flavour.
# Taps, fill and decap are physical only and are not counted.
proc report_cell_mix {file} {
  set block [ord::get_db_block]
  set cells 0
  set flops 0
  set area 0.0
  set macros 0
  set macro_area 0.0
  set flavours {R 0 L 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[$master isSequential]} {
      incr flops
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  set handle [open $file w]
  puts $handle [format "cells %d" $cells]
  puts $handle [format "flops %d" $flops]
  puts $handle [format "cell_area_um2 %.1f" $area]
  puts $handle [format "macros %d" $macros]
  puts $handle [format "macro_area_um2 %.1f" $macro_area]
  dict for {flavour count} $flavours {
    puts $handle [format "share_%svt_pct %.1f" [string tolower $flavour] [expr {$cells ? 100.0 * $count / $cells : 0}]]
  }
  close $handle
}
