# Top pins by interface: s_* south, n_* north, e_* east, w_* west
#
# The east and west buses leave the spine over the tile columns on the M6
# tracks that each tile keeps free, so their pins sit on the die's east and
# west edges at the height of those tracks. All other pins are on the spine's
# south and north edges, where place_pins orders them by their cells.

set m6 [[$block getTech] findLayer M6]
set m6_grid [$block findTrackGrid $m6]
set m6_half [expr {[$m6 getWidth] / 2}]
set m6_space [$m6 getSpacing]

# M6 tracks over a tile that no obstruction or pin of the tile's abstract
# covers, in die coordinates
proc free_m6_tracks {inst} {
  global m6 m6_grid m6_half m6_space
  set master [$inst getMaster]
  set box [$inst getBBox]
  set flipped [expr {[$inst getOrient] in {R180 MX}}]

  # Spans in master coordinates, turned into die coordinates
  set spans {}
  foreach obs [$master getObstructions] {
    if {[$obs getTechLayer] eq $m6} {
      lappend spans [list [$obs yMin] [$obs yMax]]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq $m6} {
          lappend spans [list [$shape yMin] [$shape yMax]]
        }
      }
    }
  }
  set covered {}
  foreach span $spans {
    lassign $span low high
    if {$flipped} {
      lappend covered [list [expr {[$box yMax] - $high}] [expr {[$box yMax] - $low}]]
    } else {
      lappend covered [list [expr {[$box yMin] + $low}] [expr {[$box yMin] + $high}]]
    }
  }

  set free {}
  foreach track [$m6_grid getGridY] {
    if {$track - $m6_half < [$box yMin] || $track + $m6_half > [$box yMax]} {
      continue
    }
    set blocked 0
    foreach span $covered {
      lassign $span low high
      if {$track + $m6_half + $m6_space > $low && $track - $m6_half - $m6_space < $high} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend free $track
    }
  }
  return $free
}

# Bit order within a port list, so that buses come out in order
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Every second track of the free runs of at least eight tracks; single free
# tracks between the tile's straps are left alone
proc bus_tracks {free} {
  set all [$::m6_grid getGridY]
  set pitch [expr {[lindex $all 1] - [lindex $all 0]}]
  set runs {}
  set run {}
  foreach track $free {
    if {[llength $run] > 0 && $track - [lindex $run end] > $pitch} {
      lappend runs $run
      set run {}
    }
    lappend run $track
  }
  lappend runs $run
  set tracks {}
  foreach run $runs {
    if {[llength $run] >= 8} {
      foreach {track skipped} $run {
        lappend tracks $track
      }
    }
  }
  return $tracks
}

# Puts ports on free M6 tracks at one die edge, nearest the middle of the die
# first, which is where the commit and the register port sit in the spine
proc place_edge_bus {names tiles edge} {
  global die_w die_h dbu
  set tracks {}
  foreach inst $tiles {
    lappend tracks {*}[bus_tracks [free_m6_tracks $inst]]
  }
  set middle [expr {$die_h * $dbu / 2.0}]
  set tracks [lsort -command [list compare_distance $middle] $tracks]
  if {[llength $tracks] < [llength $names]} {
    error "$edge edge: [llength $names] pins, [llength $tracks] free M6 tracks"
  }
  set tracks [lsort -integer [lrange $tracks 0 [expr {[llength $names] - 1}]]]
  set x [expr {$edge eq "west" ? 0.0 : $die_w}]
  foreach name $names track $tracks {
    place_pin -pin_name $name -layer M6 -location [list $x [expr {double($track) / $dbu}]] \
      -force_to_die_boundary
  }
}

proc compare_distance {middle a b} {
  return [expr {abs($a - $middle) < abs($b - $middle) ? -1 : (abs($a - $middle) > abs($b - $middle) ? 1 : 0)}]
}

# East: hit results, over tiles 5 and 6
set east_names [port_names e_*]
place_edge_bus $east_names [lrange $tiles 5 6] east

# West: the register port with its own clock and reset, over tiles 1 and 2
set west_names [concat [port_names w_*] [port_names cfg_*]]
place_edge_bus $west_names [lrange $tiles 1 2] west

# South and north edges of the spine
# The core clock and reset enter in the middle of the north edge, which
# carries far fewer pins than the south edge. The top's own scan chains and
# scan_en come out beside them.
set south [concat [port_names s_*]]
set spine_scan [port_names scan_en]
for {set index [llength $tiles]} {$index < [llength [get_ports scan_in*]]} {incr index} {
  lappend spine_scan scan_in\[$index\] scan_out\[$index\]
}
set north [concat [port_names n_*] $spine_scan]
set_io_pin_constraint -pin_names $south -region bottom:$spine_x0-$spine_x1
set_io_pin_constraint -pin_names $north -region top:$spine_x0-$spine_x1
set_io_pin_constraint -pin_names [concat [port_names clk] [port_names rst_n]] \
  -region top:[expr {($spine_x0 + $spine_x1) / 2.0 - 4.0}]-[expr {($spine_x0 + $spine_x1) / 2.0 + 4.0}]

# Each tile's scan_in and scan_out sit at the end of the spine edge nearest
# that tile. The ports are timed in func as well, and from the north edge the
# chain of tile 0 or 7 crossed the die and missed by 45 to 60 ps.
set scan_corner 24.0
foreach {first second edge end} {0 1 bottom west 7 6 bottom east 3 2 top west 4 5 top east} {
  set pins {}
  foreach index [list $first $second] {
    lappend pins scan_in\[$index\] scan_out\[$index\]
  }
  if {$end eq "west"} {
    set region $edge:$spine_x0-[expr {$spine_x0 + $scan_corner}]
  } else {
    set region $edge:[expr {$spine_x1 - $scan_corner}]-$spine_x1
  }
  set_io_pin_constraint -pin_names $pins -region $region
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -exclude left:* -exclude right:*
