# Release 1.1 supply trim on the signed-off 1.0 top
#
# The grid generator grows its area by half an M1 rail (9 nm) past the core,
# and the top's core is as tall as its die, so every M9 strap, and the M9
# supply pin on it, ends 9 nm past the south and north edges. It also adds
# a pin shape to the supply terminal wherever a strap of a lower layer meets
# the die edge (40 nm of each M8 strap end on the west and east edges, 32 nm
# of the M6 VSS strap along the south edge). We cut the M9 straps and pins
# back to the die and take those edge shapes off the terminals. Their metal
# stays, and no other shape, wire, via or cell is touched.

source [file join [file dirname [info script]] .. flow gorgonea_dmm setup.tcl]

set start [setting TRIM_START $repo_dir/build/gorgonea_dmm/eco.odb]
set pin_layer M9
read_db $start
set block [ord::get_db_block]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set dbu [$block getDbUnitsPerMicron]
set changes {}

proc clipped {box} {
  global die_box
  lassign $die_box x0 y0 x1 y1
  list [expr {max([$box xMin], $x0)}] [expr {max([$box yMin], $y0)}] \
    [expr {min([$box xMax], $x1)}] [expr {min([$box yMax], $y1)}]
}

proc outside {box} {
  global die_box
  lassign $die_box x0 y0 x1 y1
  expr {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1}
}

proc note {net layer kind count area} {
  global changes dbu
  lappend changes [list $net $layer $kind $count [expr {double($area) / $dbu / $dbu}]]
}

# Straps
# A via whose cut or enclosure lies past the die would lose metal under a
# cut strap, so any such via stops the ECO.
foreach net {VDD VSS} {
  set cut 0
  set removed_area 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![outside $box]} {
        continue
      }
      if {[$box isVia]} {
        error "trim: $net via at [$box xMin] [$box yMin] lies past the die"
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ne $pin_layer} {
        error "trim: $net [$layer getName] strap at [$box xMin] [$box yMin] lies past the die"
      }
      lassign [clipped $box] x0 y0 x1 y1
      set removed_area [expr {$removed_area + [$box getDX] * [$box getDY] - ($x1 - $x0) * ($y1 - $y0)}]
      set shape [$box getWireShapeType]
      set direction [$box getDirection]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape $direction
      incr cut
    }
  }
  note $net $pin_layer "strap cut to the die" $cut $removed_area
}

# Supply pins
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    set boxes [$bpin getBoxes]
    foreach box $boxes {
      set layer [$box getTechLayer]
      set name [$layer getName]
      set area [expr {[$box getDX] * [$box getDY]}]
      if {$name ne $pin_layer} {
        odb::dbBox_destroy $box
        incr edge($net,$name)
        set edge_area($net,$name) [expr {[info exists edge_area($net,$name)] ? $edge_area($net,$name) + $area : $area}]
      } elseif {[outside $box]} {
        lassign [clipped $box] x0 y0 x1 y1
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
        incr pins($net)
        set pin_area($net) [expr {[info exists pin_area($net)] ? $pin_area($net) : 0}]
        set pin_area($net) [expr {$pin_area($net) + $area - ($x1 - $x0) * ($y1 - $y0)}]
      }
    }
  }
  note $net $pin_layer "pin cut to the die" [expr {[info exists pins($net)] ? $pins($net) : 0}] \
    [expr {[info exists pin_area($net)] ? $pin_area($net) : 0}]
  foreach key [lsort [array names edge $net,*]] {
    note $net [lindex [split $key ,] 1] "edge pin shape removed" $edge($key) $edge_area($key)
  }
}

# Nothing may be left past the die
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[outside $box]} {
        error "trim: $net shape at [$box xMin] [$box yMin] still lies past the die"
      }
    }
  }
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[outside $box] || [[$box getTechLayer] getName] ne $pin_layer} {
        error "trim: $net pin shape at [$box xMin] [$box yMin] remains"
      }
    }
  }
}

write_db $out_dir/eco.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/final.spef

# Report of what changed
set handle [open $out_dir/trim_report.txt w]
puts $handle "# Supply trim of [string map [list $repo_dir/ {}] $start]"
puts $handle [format "# die %.3f x %.3f um" [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
puts $handle "net,layer,change,shapes,area_um2"
set total 0
foreach change $changes {
  lassign $change net layer kind count area
  puts $handle [format "%s,%s,%s,%d,%.4f" $net $layer $kind $count $area]
  incr total $count
}
close $handle
puts "trim: $total shapes changed, report in $out_dir/trim_report.txt"
