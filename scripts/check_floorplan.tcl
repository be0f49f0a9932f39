# Holds the placed top to its floorplan, layer and scan targets
#
# Run by the router on build/gorgonea_dmm/place.odb (TOP_OUT and the tile
# views as for the flow). TILE_AREA, if given, is the placed tile's area report, whose
# utilization is checked too. Prints one line a check and a closing count,
# and exits 1 if any check fails.

source [file normalize [file dirname [info script]]/../flow/gorgonea_dmm/setup.tcl]
open_design [setting CHECK_STAGE place]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Targets
set max_channel 10.0
set end_channel_range {6.0 10.0}
set spine_util_target 62.0
set spine_util_max 70.0
set tile_util_target 68.0
set tile_util_max 76.0
set sram_keepout 1.0
set sram_lane_min 4.0
set top_signal_layer M7
set tile_top_layer M6
set power_only_layers {M8 M9}
set chains_expected 11

set passed 0
set failed 0
proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_um {box} {
  return "([um [$box xMin]] [um [$box yMin]]) ([um [$box xMax]] [um [$box yMax]])"
}

# Objects
set tiles [tile_insts]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match u_tile* [$inst getName]]} {
    lappend srams $inst
  }
}
set die [$block getDieArea]

# The spine is the span of the rows
set spine_x0 [$die xMax]
set spine_x1 [$die xMin]
set rows_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spine_x0 [expr {min($spine_x0, [$box xMin])}]
  set spine_x1 [expr {max($spine_x1, [$box xMax])}]
  set rows_area [expr {$rows_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
puts "spine: x [um $spine_x0] to [um $spine_x1], die [box_um $die]"

# Tile columns and orientation
# West column R0, tiles 0 to 3 from south to north, east edge toward the
# spine; east column R180, tiles 4 to 7 from north to south.
for {set index 0} {$index < 8} {incr index} {
  set inst [lindex $tiles $index]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$index < 4} {
    set ok [expr {$orient eq "R0" && [$box xMax] <= $spine_x0}]
  } else {
    set ok [expr {$orient eq "R180" && [$box xMin] >= $spine_x1}]
  }
  check "tile u_tile$index orientation" $ok "$orient at [box_um $box]"
}
foreach column {{0 1 2 3} {7 6 5 4}} {
  for {set k 0} {$k < 3} {incr k} {
    set low [[lindex $tiles [lindex $column $k]] getBBox]
    set high [[lindex $tiles [lindex $column [expr {$k + 1}]]] getBBox]
    set gap [expr {([$high yMin] - [$low yMax]) / double($dbu)}]
    check "channel u_tile[lindex $column $k] to u_tile[lindex $column [expr {$k + 1}]]" \
      [expr {$gap > 0 && $gap <= $max_channel && [$low xMin] == [$high xMin]}] "[format %.3f $gap] um"
  }
  set south [[lindex $tiles [lindex $column 0]] getBBox]
  set north [[lindex $tiles [lindex $column 3]] getBBox]
  foreach {name gap} [list "south end" [expr {([$south yMin] - [$die yMin]) / double($dbu)}] \
      "north end" [expr {([$die yMax] - [$north yMax]) / double($dbu)}]] {
    lassign $end_channel_range low high
    check "column $column $name channel" [expr {$gap >= $low && $gap <= $high}] "[format %.3f $gap] um"
  }
  set box [[lindex $tiles [lindex $column 0]] getBBox]
  if {[$box xMax] <= $spine_x0} {
    set gap [expr {($spine_x0 - [$box xMax]) / double($dbu)}]
  } else {
    set gap [expr {([$box xMin] - $spine_x1) / double($dbu)}]
  }
  check "column $column to spine channel" [expr {$gap > 0 && $gap <= $max_channel}] "[format %.3f $gap] um"
}

# The stream: tile k's output pins face tile k+1's inputs across the channel
set turn_checked 0
foreach {from to} {0 1 1 2 2 3 4 5 5 6 6 7} {
  set out [[lindex $tiles $from] findITerm {st_out[0]}]
  set in [[lindex $tiles $to] findITerm {st_in[0]}]
  set ob [$out getBBox]
  set ib [$in getBBox]
  set dx [expr {abs(([$ob xMin] + [$ob xMax]) - ([$ib xMin] + [$ib xMax])) / 2.0 / $dbu}]
  set dy [expr {abs(([$ob yMin] + [$ob yMax]) - ([$ib yMin] + [$ib yMax])) / 2.0 / $dbu}]
  check "stream hop u_tile$from to u_tile$to" [expr {$dx < 1.0 && $dy <= $max_channel + 1.0}] \
    "st_out\[0\] to st_in\[0\] [format %.3f $dx] um across, [format %.3f $dy] um along"
}

# SRAMs: inside the spine, pin edge toward logic, keep-outs clear of cells
foreach inst $srams {
  set box [$inst getBBox]
  set name [$inst getName]
  check "SRAM $name in spine" [expr {[$box xMin] >= $spine_x0 && [$box xMax] <= $spine_x1}] \
    "[$inst getOrient] at [box_um $box]"

  # The kit's SRAMs have their pins on the west edge in R0
  set orient [$inst getOrient]
  if {$orient in {R0 MX}} {
    set lane [list [expr {[$box xMin] - round($sram_lane_min * $dbu)}] [$box yMin] [$box xMin] [$box yMax]]
  } elseif {$orient in {MY R180}} {
    set lane [list [$box xMax] [$box yMin] [expr {[$box xMax] + round($sram_lane_min * $dbu)}] [$box yMax]]
  } else {
    set lane {}
  }
  set blocked {}
  if {[llength $lane] == 4} {
    lassign $lane lx0 ly0 lx1 ly1
    if {$lx0 < $spine_x0 || $lx1 > $spine_x1} {
      lappend blocked "spine edge"
    }
    foreach other [concat $srams $tiles] {
      if {$other eq $inst} {
        continue
      }
      set ob [$other getBBox]
      if {[$ob xMin] < $lx1 && [$ob xMax] > $lx0 && [$ob yMin] < $ly1 && [$ob yMax] > $ly0} {
        lappend blocked [$other getName]
      }
    }
  } else {
    lappend blocked "orientation $orient"
  }
  check "SRAM $name pin edge faces logic" [expr {[llength $blocked] == 0}] \
    [expr {[llength $blocked] ? "blocked by [join $blocked {, }]" : "$orient, [format %.1f $sram_lane_min] um lane free"}]
}

# Cells: none outside the spine, none in an SRAM keep-out
set keepout [expr {round($sram_keepout * $dbu)}]
set outside 0
set in_keepout 0
set cell_area 0.0
set counts {R 0 L 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < $spine_x0 || [$box xMax] > $spine_x1} {
    incr outside
  }
  foreach sram $srams {
    set sb [$sram getBBox]
    if {[$box xMin] < [$sb xMax] + $keepout && [$box xMax] > [$sb xMin] - $keepout &&
        [$box yMin] < [$sb yMax] + $keepout && [$box yMax] > [$sb yMin] - $keepout} {
      incr in_keepout
    }
  }
  if {[$master getType] eq "CORE"} {
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
}
check "cells inside the spine" [expr {$outside == 0}] "$outside outside"
check "SRAM keep-outs" [expr {$in_keepout == 0}] "$in_keepout cells within [format %.2f $sram_keepout] um of an SRAM"

# Utilization
# The spine was sized for its synthesized cells with scan at 62% of its rows;
# placement repair and the clock tree may add up to the maximum.
set spine_util [expr {100.0 * $cell_area / $rows_area}]
check "spine utilization" [expr {$spine_util <= $spine_util_max}] \
  [format "%.1f%% of %.0f um2 of rows (target %.0f%%, at most %.0f%%)" $spine_util $rows_area $spine_util_target $spine_util_max]
puts [format "info: SLVT share of the top's cells %.1f%%" [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0}]]

# Tile utilization, from the tile's own placement report; the router reads one
# database a session, so the tile's database is not opened here.
set tile_area [setting TILE_AREA ""]
if {$tile_area ne ""} {
  if {![file readable $tile_area]} {
    check "tile utilization" 0 "no report $tile_area"
  } else {
    set report [read [set channel [open $tile_area]]]
    close $channel
    if {[regexp {([0-9.]+)% utilization} $report -> tile_util]} {
      check "tile utilization" [expr {$tile_util <= $tile_util_max}] \
        [format "%.1f%% (target %.0f%%, at most %.0f%%)" $tile_util $tile_util_target $tile_util_max]
    } else {
      check "tile utilization" 0 "unparsed report $tile_area"
    }
  }
}

# Pins by interface
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { return [list west [[$box getTechLayer] getName] $box] }
      if {[$box xMax] >= [$die xMax]} { return [list east [[$box getTechLayer] getName] $box] }
      if {[$box yMin] <= [$die yMin]} { return [list south [[$box getTechLayer] getName] $box] }
      if {[$box yMax] >= [$die yMax]} { return [list north [[$box getTechLayer] getName] $box] }
    }
  }
  return {none {} {}}
}

set m6_free {}
foreach {pattern side layers} {s_* south {M5} n_* north {M5} e_* east {M6} w_* west {M6} cfg_* west {M6}
    scan_en north {M5} clk north {M5} rst_n north {M5}} {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {$pattern eq "clk" && [$bterm getName] ne "clk"} {
      continue
    }
    incr count
    lassign [pin_side $bterm] where layer box
    set ok [expr {$where eq $side && $layer in $layers}]
    if {$ok && $side in {south north}} {
      set ok [expr {[$box xMin] >= $spine_x0 && [$box xMax] <= $spine_x1}]
    }
    if {!$ok} {
      lappend wrong "[$bterm getName] $where $layer"
    }
  }
  check "pins $pattern on the $side edge" [expr {$count > 0 && [llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "[llength $wrong] of $count elsewhere: [lrange $wrong 0 3]" : "$count pins on $layers"}]
}

# Scan ports: a tile's chain on the south or north edge, whichever is nearer
# the tile, at the spine end on the tile's side; the top's own chains north
set die_box [$block getDieArea]
set scan_wrong {}
set scan_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction index]} {
    continue
  }
  incr scan_count
  lassign [pin_side $bterm] where layer box
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  if {$index < [llength $tiles]} {
    set tile_box [[lindex $tiles $index] getBBox]
    set tile_y [expr {([$tile_box yMin] + [$tile_box yMax]) / 2.0}]
    set side [expr {$tile_y < ([$die_box yMin] + [$die_box yMax]) / 2.0 ? "south" : "north"}]
    set west [expr {[$tile_box xMax] <= $spine_x0}]
    set near_end [expr {($west ? $x - $spine_x0 : $spine_x1 - $x) <= 24.0 * $dbu}]
    set ok [expr {$where eq $side && $layer eq "M5" && $near_end && $x >= $spine_x0 && $x <= $spine_x1}]
  } else {
    set side north
    set ok [expr {$where eq "north" && $layer eq "M5" && $x >= $spine_x0 && $x <= $spine_x1}]
  }
  if {!$ok} {
    lappend scan_wrong "[$bterm getName] $where $layer x=[format %.1f [expr {$x / $dbu}]]"
  }
}
check "scan ports beside their chains" [expr {$scan_count > 0 && [llength $scan_wrong] == 0}] \
  [expr {[llength $scan_wrong] ? "[llength $scan_wrong] of $scan_count misplaced: [lrange $scan_wrong 0 3]" : "$scan_count pins"}]

# East and west buses on tracks that the tiles leave free on M6
# Only the tiles between the pin's edge and the spine count
proc covered_by_tile_m6 {side y_low y_high} {
  foreach inst [tile_insts] {
    set box [$inst getBBox]
    if {$y_high <= [$box yMin] || $y_low >= [$box yMax]} {
      continue
    }
    if {($side eq "east") != ([$box xMin] >= $::spine_x1)} {
      continue
    }
    set master [$inst getMaster]
    set flipped [expr {[$inst getOrient] in {R180 MX}}]
    set shapes [lmap obs [$master getObstructions] {
      expr {[[$obs getTechLayer] getName] eq "M6" ? $obs : [continue]}
    }]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M6"} {
            lappend shapes $shape
          }
        }
      }
    }
    foreach shape $shapes {
      if {$flipped} {
        set low [expr {[$box yMax] - [$shape yMax]}]
        set high [expr {[$box yMax] - [$shape yMin]}]
      } else {
        set low [expr {[$box yMin] + [$shape yMin]}]
        set high [expr {[$box yMin] + [$shape yMax]}]
      }
      if {$y_low < $high && $y_high > $low} {
        return 1
      }
    }
  }
  return 0
}
set on_shapes {}
foreach bterm [$block getBTerms] {
  if {![string match {[ew]_*} [$bterm getName]] && ![string match cfg_* [$bterm getName]]} {
    continue
  }
  lassign [pin_side $bterm] where layer box
  if {$box ne "" && [covered_by_tile_m6 $where [$box yMin] [$box yMax]]} {
    lappend on_shapes [$bterm getName]
  }
}
check "east and west buses on free M6 tracks" [expr {[llength $on_shapes] == 0}] \
  [expr {[llength $on_shapes] ? "[llength $on_shapes] on a tile's M6 shapes: [lrange $on_shapes 0 3]" : "every pin clear of the tiles' M6"}]

# Routing layers
set max_layer [$block getMaxRoutingLayer]
set max_name [expr {$max_layer > 0 ? [[$tech findRoutingLayer $max_layer] getName] : "unset"}]
check "top signal layers" [expr {$max_name eq $top_signal_layer}] "highest $max_name"

set tile_layers {}
set tile_master [[lindex $tiles 0] getMaster]
foreach obs [$tile_master getObstructions] {
  dict set tile_layers [[$obs getTechLayer] getName] 1
}
foreach mterm [$tile_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne "NULL"} {
        dict set tile_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
}
set tile_top [[$tech findLayer $tile_top_layer] getRoutingLevel]
set above {}
foreach name [dict keys $tile_layers] {
  set layer [$tech findLayer $name]
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $tile_top} {
    lappend above $name
  }
}
check "tile layers" [expr {[llength $above] == 0}] \
  [expr {[llength $above] ? "tile abstract uses [join $above {, }]" : "abstract within M1 to $tile_top_layer"}]

set signal_high {}
foreach net [$block getNets] {
  set power [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] in $power_only_layers && !$power} {
        lappend signal_high [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {!$power && $wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] in $power_only_layers} {
        lappend signal_high [$net getName]
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  lassign [pin_side $bterm] where layer box
  if {$layer in $power_only_layers && [$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_high [$bterm getName]
  }
}
set power_high 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] in $power_only_layers} {
        incr power_high
      }
    }
  }
}
check "M8 and M9 power only" [expr {[llength $signal_high] == 0 && $power_high > 0}] \
  "$power_high supply straps, [llength [lsort -unique $signal_high]] signal nets or pins"

# Scan chains
# Every scan_in port starts a chain that ends at the scan_out port of the
# same index, either through one tile or through the top's own scan flops,
# which all share one clock.
set flop_clocks {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict lappend flop_clocks [get_full_name $cell] [get_name $clock]
  }
}
# The database escapes brackets in names that the timer reads plain
proc flop_clock {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $::flop_clocks $name]} {
    return ""
  }
  return [join [lsort -unique [dict get $::flop_clocks $name]] ,]
}

# Sinks of a net, looking through the buffers and inverters that repair
# may have put on it
proc chain_sinks {net} {
  set sinks {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        lappend sinks [list port [$bterm getName]]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_nets [$output getNet]
            }
          }
        } else {
          lappend sinks [list [[$iterm getMTerm] getName] $inst]
        }
      }
    }
    set nets $next_nets
  }
  return $sinks
}

set chain_ports [lsort -dictionary [lmap port [get_ports scan_in*] {get_full_name $port}]]
set chained {}
set chains_ok 0
foreach port $chain_ports {
  set out_port [string map {scan_in scan_out} $port]
  set net [[$block findBTerm $port] getNet]
  set length 0
  set clocks {}
  set through ""
  set ended ""
  set visited {}
  while {$net ne "NULL" && $ended eq ""} {
    set next "NULL"
    foreach sink [chain_sinks $net] {
      lassign $sink name object
      if {$name eq "port"} {
        if {$object eq $out_port && ($length > 0 || $through ne "")} {
          set ended $out_port
        }
        continue
      }
      set inst $object
      if {$name eq "SI" && ![dict exists $visited [$inst getName]]} {
        dict set visited [$inst getName] 1
        dict set chained [$inst getName] 1
        incr length
        lappend clocks [flop_clock $inst]
        set next [[$inst findITerm QN] getNet]
        break
      }
      if {$name eq "scan_in" && [[$inst getMaster] isBlock]} {
        set through [$inst getName]
        set next [[$inst findITerm scan_out] getNet]
        break
      }
    }
    if {$ended eq ""} {
      set net $next
    }
  }
  set clocks [lsort -unique $clocks]
  set ok [expr {$ended eq $out_port && ($through ne "" || ($length > 0 && [llength $clocks] == 1 && [lindex $clocks 0] ne ""))}]
  if {$ok} {
    incr chains_ok
  }
  set what [expr {$through ne "" ? "through $through" : "$length flops on [join $clocks /]"}]
  check "scan chain $port" $ok "$what, ends at [expr {$ended eq "" ? "nothing" : $ended}]"
}
check "scan chain count" [expr {$chains_ok == $chains_expected && [llength $chain_ports] == $chains_expected}] \
  "$chains_ok of [llength $chain_ports] ports chained, $chains_expected expected"

set loose 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL" && ![dict exists $chained [$inst getName]]} {
    incr loose
  }
}
check "scan flops on chains" [expr {$loose == 0}] "$loose scan flops on no chain"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
