# Top placement: scan chains, timing-driven placement of the spine, repair

source [file join [file dirname [info script]] setup.tcl]
source $repo_dir/flow/common/scan.tcl
source $repo_dir/flow/common/reports.tcl
open_design floorplan
set_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $out_dir/reports
file mkdir $report_dir

# Scan flops
swap_scan_flops $scan_twins scan_en

# Stream registers
# The feeder output register drives tile 0's st_in and sits in the spine's
# south-west corner, beside the channel that takes the stream west under
# tile 0. The turn register drives tile 4's st_in and sits in the middle of
# the spine's north strip, halfway between tile 3's st_out and tile 4's st_in.
# Both are found by what they drive, and each is held in its box by a region.
proc stream_drivers {tile} {
  set flops {}
  foreach iterm [$tile getITerms] {
    if {![string match st_in* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[lindex [lmap input [$driver getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0] getNet]
    }
    if {$driver ne "" && [[$driver getMaster] isSequential]} {
      lappend flops $driver
    }
  }
  return [lsort -unique $flops]
}

proc hold_in_box {name insts x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "place: [llength $insts] cells of $name held in ([expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}]) ([expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}])"
}

set tiles [tile_insts]
set die [$block getDieArea]
set spine_x0 [$die xMax]
set spine_x1 [$die xMin]
foreach row [$block getRows] {
  set spine_x0 [expr {min($spine_x0, [[$row getBBox] xMin])}]
  set spine_x1 [expr {max($spine_x1, [[$row getBBox] xMax])}]
}
set sram_low [$die yMax]
set sram_high [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni $tiles} {
    set sram_low [expr {min($sram_low, [[$inst getBBox] yMin])}]
    set sram_high [expr {max($sram_high, [[$inst getBBox] yMax])}]
  }
}

# Box width for the register at half density in the strip's height
set keepout [expr {round(1.08 * $dbu)}]
proc box_width {insts height} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {round(2.0 * $area / $height)}]
}
set feed [stream_drivers [lindex $tiles 0]]
set height [expr {$sram_low - $keepout - [$die yMin]}]
hold_in_box feeder_output $feed $spine_x0 [$die yMin] \
  [expr {$spine_x0 + [box_width $feed $height]}] [expr {$sram_low - $keepout}]
set turn [stream_drivers [lindex $tiles 4]]
set height [expr {[$die yMax] - $sram_high - $keepout}]
set width [box_width $turn $height]
set middle [expr {($spine_x0 + $spine_x1) / 2}]
hold_in_box stream_turn $turn [expr {$middle - $width / 2}] [expr {$sram_high + $keepout}] \
  [expr {$middle + $width / 2}] [$die yMax]

# Placement for the chain order
set density 0.68
global_placement -density $density -skip_routability

# Chains
#
# The tile chains are wired in the RTL from their scan ports to the top's.
# The top's own chains are the scan_in ports that reach no tile: all but the
# last run on clk and share its flops, the last runs on cfg_clk, as the
# constraints have them. Each chain follows a serpentine over strips of the
# spine, so every link is short.
proc top_chain_ports {} {
  set chains {}
  foreach port [lsort -dictionary [lmap port [get_ports scan_in*] {get_full_name $port}]] {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [$bterm getNet]
    set reaches_tile 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set reaches_tile 1
        }
      }
    }
    if {!$reaches_tile} {
      lappend chains [list $port [string map {scan_in scan_out} $port]]
    }
  }
  return $chains
}

proc scan_flops_of {clock} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc serpentine {flops strip_width} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set strip [expr {int($x / ($strip_width * $::dbu))}]
    lappend keyed [list $strip [expr {$strip % 2 ? -$y : $y}] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 2}]
}

# Links flops from in_port to out_port. A synchronizer's first stage never
# ends a chain, because its output is not a settled value at capture.
proc stitch_chain {flops in_port out_port} {
  set block [ord::get_db_block]
  if {[string match *meta* [[lindex $flops end] getName]] && [llength $flops] > 1} {
    set flops [concat [lrange $flops 0 end-2] [list [lindex $flops end] [lindex $flops end-1]]]
  }
  set previous [[$block findBTerm $in_port] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set port [$block findBTerm $out_port]
  set old [$port getNet]
  $port disconnect
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set driver [[lindex [$old getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
    }
  }
  $port connect $previous
  puts "scan: chain $in_port to $out_port, [llength $flops] flops"
}

set chains [top_chain_ports]
set strip_width 10.0
set core_chains [lrange $chains 0 end-1]
set core_flops [serpentine [scan_flops_of clk] $strip_width]
set per_chain [expr {int(ceil(double([llength $core_flops]) / [llength $core_chains]))}]
foreach chain $core_chains {
  stitch_chain [lrange $core_flops 0 [expr {$per_chain - 1}]] {*}$chain
  set core_flops [lrange $core_flops $per_chain end]
}
stitch_chain [serpentine [scan_flops_of cfg_clk] $strip_width] {*}[lindex $chains end]

# Timing-driven placement
# Every port gets a buffer of its own, so that no port drives or loads the
# spine's logic directly.
global_placement -timing_driven -density $density
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Setup repair removes a port buffer wherever the port could drive the logic
# itself (s_req_valid, in the run after the M8 change). The nets between the
# ports and their buffers are kept as they are, so that a buffer can be
# resized but never removed, and no other cell joins those nets.
set port_nets {}
foreach port [$block getBTerms] {
  if {[$port getName] ni {clk cfg_clk} && [[$port getNet] getSigType] eq "SIGNAL"} {
    lappend port_nets [[$port getNet] getName]
  }
}
set_dont_touch [get_nets $port_nets]
puts "place: [llength $port_nets] port nets kept"

repair_design
detailed_placement
optimize_mirroring

# Repair in the functional mode
# The constraints without a mode time scan_en at the core clock, so that
# repair_design buffers it; its 17,000 loads can't meet that, and shift runs
# at 10 ns. Timing repair and the placed figures take the functional mode,
# where scan_en is held at 0.
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

# Timing at SS, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $report_dir/place_paths.txt
report_worst_slack -max -digits 1 > $report_dir/place_slack.txt
report_tns -digits 1 >> $report_dir/place_slack.txt

# Failing ends by unit: count and summed slack under each top-level instance
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 \
  -format end -unique_paths_to_endpoint > $report_dir/place_ends.txt
set units {}
set handle [open $report_dir/place_ends.txt]
foreach line [split [read $handle] \n] {
  if {[regexp {^(\S+)\s.*\s(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
    set unit [lindex [split $pin ./] 0]
    regsub {\[.*} $unit {} unit
    if {![dict exists $units $unit]} {
      dict set units $unit {0 0.0}
    }
    lassign [dict get $units $unit] count total
    dict set units $unit [list [incr count] [expr {$total + $slack}]]
  }
}
close $handle
set rows [lmap {unit figures} $units {list $unit {*}$figures}]
set handle [open $report_dir/place_slack.txt a]
foreach row [lsort -real -index 2 $rows] {
  puts $handle [format "failing %-20s %6d ends %10.1f ps" {*}$row]
}
close $handle

report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.txt
report_cell_mix $report_dir/place_cells.txt

# Spine utilization: standard cells over the rows left between the SRAMs
set cell_area 0.0
set physical_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  } else {
    set physical_area [expr {$physical_area + $area}]
  }
}
set rows_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows_area [expr {$rows_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
set handle [open $report_dir/place_cells.txt a]
puts $handle [format "spine_rows_um2 %.1f" $rows_area]
puts $handle [format "spine_util_pct %.1f" [expr {100.0 * $cell_area / $rows_area}]]
puts $handle [format "spine_util_with_taps_pct %.1f" [expr {100.0 * ($cell_area + $physical_area) / $rows_area}]]
close $handle

write_db $out_dir/place.odb
write_def $out_dir/place.def
write_verilog $out_dir/place.v

# Static drop estimate at SS
# The kit leaves M8 and M9 without resistance, so they take the extraction
# rules' values. Every SRAM draws 1.5 mW. A tile draws TILE_POWER_MW, by
# default the placed one-lane tile's own figure at SS with the timer's
# default activity, until its power run gives one. The sources are the M9
# straps, which are the grid's pins.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set tile_power [expr {[setting TILE_POWER_MW 236] / 1000.0}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq [[[lindex [tile_insts] 0] getMaster] getName]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $tile_power
  } elseif {$master in $sram_macros} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0015
  }
}
set supply 0.63
set handle [open $report_dir/place_cells.txt a]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $report_dir/place_ir_$net.csv
  set worst 0.0
  set csv [open $report_dir/place_ir_$net.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
  }
  close $csv
  puts $handle [format "ir_drop_%s_pct %.2f" [string tolower $net] [expr {100.0 * $worst / $supply}]]
}
close $handle

# Global route of the placed top, for congestion at the column ends
set_global_routing_layer_adjustment M2-M7 0.2
global_route -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt

# Overflow at the column ends: the congested gcells of the report that lie in
# the channels between the die's south or north edge and the end tiles
set tiles [tile_insts]
set die [$block getDieArea]
set channels {}
foreach {south north} [list [lindex $tiles 0] [lindex $tiles 3] [lindex $tiles 7] [lindex $tiles 4]] {
  set low [$south getBBox]
  set high [$north getBBox]
  lappend channels [list [$low xMin] [$die yMin] [$low xMax] [$low yMin]]
  lappend channels [list [$high xMin] [$high yMax] [$high xMax] [$die yMax]]
}
set total 0
set at_ends 0
set handle [open $report_dir/place_congestion.rpt]
foreach line [split [read $handle] \n] {
  if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
    set excess [expr {$usage - $capacity}]
    incr total $excess
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    set cx [expr {($x0 + $x1) / 2.0 * $dbu}]
    set cy [expr {($y0 + $y1) / 2.0 * $dbu}]
    foreach channel $channels {
      lassign $channel a b c d
      if {$cx >= $a && $cx <= $c && $cy >= $b && $cy <= $d} {
        incr at_ends $excess
      }
    }
  }
}
close $handle
# Timing on the global routes, where the buses over the tile columns take
# M6's resistance rather than the average of all layers
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $report_dir/place_slack_routed.txt
report_tns -digits 1 >> $report_dir/place_slack_routed.txt

set handle [open $report_dir/place_cells.txt a]
puts $handle "global_route_overflow $total"
puts $handle "column_end_overflow $at_ends"
close $handle
puts "place: global route overflow $total tracks, $at_ends at the column ends"
