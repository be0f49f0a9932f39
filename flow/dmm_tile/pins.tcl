# dmm_tile pins, placed by interface and in bit order

# Ports of one bus or name pattern, in bit order
proc ports_in_order {pattern} {
  set found {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set bit 0
    regexp {\[([0-9]+)\]$} $name -> bit
    lappend found [list $bit $name]
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Track positions of a pin layer across its own direction
proc pin_tracks {layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

# Places names on every spacing-th track of the layer, centred on a position
# along the edge as far as the edge allows. side is bottom, top or right.
proc place_on_edge {names layer_name side centre spacing} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tracks [pin_tracks $layer_name]
  set count [llength $names]
  set start 0
  while {$start < [llength $tracks] && [lindex $tracks $start] < $centre} {
    incr start
  }
  set start [expr {$start - ($count * $spacing) / 2}]
  set last_start [expr {[llength $tracks] - $count * $spacing}]
  if {$last_start < 0} {
    error "pins: $count pins do not fit on the $side edge on $layer_name"
  }
  set start [expr {min(max($start, 0), $last_start)}]
  set die [[ord::get_db_block] getDieArea]
  foreach name $names {
    set along [expr {[lindex $tracks $start] / double($dbu)}]
    switch $side {
      bottom { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      top { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      right { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
    incr start $spacing
  }
}

# Stream
# st_in on the south edge and st_out on the north edge, bit k of both at the
# same x, centred on the stream column in the middle of the tile.
set middle [expr {$die_width / 2}]
place_on_edge [ports_in_order st_in*] $stream_pin_layer bottom $middle $pin_spacing_tracks
place_on_edge [ports_in_order st_out*] $stream_pin_layer top $middle $pin_spacing_tracks

# East edge, facing the spine
# From south to north: hit return, reset and scan, the clock at the middle of
# the edge, then the ray load.
set east {}
foreach pattern {hr_data* hr_valid hr_ready scan_out scan_in scan_en rst_n} {
  lappend east {*}[ports_in_order $pattern]
}
set south_of_clock [llength $east]
lappend east {*}[ports_in_order clk]
foreach pattern {ld_valid ld_lane ld_data*} {
  lappend east {*}[ports_in_order $pattern]
}
set step [expr {$pin_spacing_tracks * [[[$db getTech] findLayer $spine_pin_layer] getPitch]}]
set centre [expr {$die_height / 2 + ([llength $east] / 2 - $south_of_clock) * $step}]
place_on_edge $east $spine_pin_layer right $centre $pin_spacing_tracks
