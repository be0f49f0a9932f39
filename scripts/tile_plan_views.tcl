# Planned dmm_tile abstract (LEF and slow-corner Liberty) for top floorplanning
#
# Usage: tclsh scripts/tile_plan_views.tcl OUT_DIR ?WIDTH_UM? ?HEIGHT_UM?
#
# These views stand in for the placed tile's own until it exists. Pin edges,
# layers and the reserved M6 band follow the Gorgonea-DMM architecture
# (Floorplan). Port delays are planning budgets, not measurements.

set out_dir [lindex $argv 0]
set width_um [expr {[llength $argv] > 1 ? [lindex $argv 1] : 130.0}]
set height_um [expr {[llength $argv] > 2 ? [lindex $argv 2] : 43.0}]

# Placement grid of the kit
set site_w 0.054
set row_h 0.270
set width [format %.3f [expr {ceil($width_um / $site_w) * $site_w}]]
set height [format %.3f [expr {ceil($height_um / $row_h) * $row_h}]]

# Port widths from the design package
set stream_w 185
set load_w 217
set hit_w 128

proc um {value} {
  return [format %.3f $value]
}

# Pin list: name, direction, edge
set pins {}
for {set i 0} {$i < $stream_w} {incr i} {
  lappend pins [list "st_in\[$i\]" INPUT south]
  lappend pins [list "st_out\[$i\]" OUTPUT north]
}

# East edge, south to north: hit return, clock and control, ray load
set east {}
lappend east {hr_valid OUTPUT} {hr_ready INPUT}
for {set i 0} {$i < $hit_w} {incr i} {
  lappend east [list "hr_data\[$i\]" OUTPUT]
}
lappend east {scan_out OUTPUT} {scan_in INPUT} {scan_en INPUT} {rst_n INPUT} {clk INPUT}
lappend east {ld_valid INPUT} {ld_lane INPUT}
for {set i 0} {$i < $load_w} {incr i} {
  lappend east [list "ld_data\[$i\]" INPUT]
}
foreach pin $east {
  lappend pins [list {*}$pin east]
}

# Stream pins on M5 every second track, centred on the long edges
set m5_pitch 0.048
set m5_offset 0.012
set stream_pitch [expr {2 * $m5_pitch}]
set stream_span [expr {$stream_pitch * ($stream_w - 1)}]
set stream_x0 [expr {$m5_offset + $m5_pitch * round(($width - $stream_span) / 2.0 / $m5_pitch)}]

# East pins on M4 every second track, centred on the short edge
set m4_pitch 0.048
set m4_offset 0.012
set east_pitch [expr {2 * $m4_pitch}]
set east_span [expr {$east_pitch * ([llength $east] - 1)}]
set east_y0 [expr {$m4_offset + $m4_pitch * round(($height - $east_span) / 2.0 / $m4_pitch)}]

set pin_depth 0.144
set pin_half_width 0.012

# M6 reserved band for the top's east and west buses: the middle third
set band_low [expr {$height / 3.0}]
set band_high [expr {2.0 * $height / 3.0}]

# M6 supply straps off the band, alternating VDD and VSS
set strap_width 0.288
set strap_step 2.7
set straps {}
set index 0
for {set y 1.35} {$y + $strap_width < $height} {set y [expr {$y + $strap_step}]} {
  set net [expr {$index % 2 == 0 ? "VDD" : "VSS"}]
  incr index
  set low [expr {$y - $strap_width / 2.0}]
  set high [expr {$y + $strap_width / 2.0}]
  if {$high > $band_low - 0.2 && $low < $band_high + 0.2} {
    continue
  }
  lappend straps [list $net $low $high]
}

# LEF
file mkdir $out_dir
set lef [open [file join $out_dir dmm_tile.lef] w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO dmm_tile"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN dmm_tile 0 0 ;"
puts $lef "  SIZE $width BY $height ;"
puts $lef "  SYMMETRY X Y ;"

set stream_index(south) 0
set stream_index(north) 0
set east_index 0
foreach pin $pins {
  lassign $pin name direction edge
  switch $edge {
    south {
      set x [expr {$stream_x0 + $stream_pitch * $stream_index(south)}]
      incr stream_index(south)
      set rect "[um [expr {$x - $pin_half_width}]] 0.000 [um [expr {$x + $pin_half_width}]] [um $pin_depth]"
      set layer M5
    }
    north {
      set x [expr {$stream_x0 + $stream_pitch * $stream_index(north)}]
      incr stream_index(north)
      set rect "[um [expr {$x - $pin_half_width}]] [um [expr {$height - $pin_depth}]] [um [expr {$x + $pin_half_width}]] $height"
      set layer M5
    }
    east {
      set y [expr {$east_y0 + $east_pitch * $east_index}]
      incr east_index
      set rect "[um [expr {$width - $pin_depth}]] [um [expr {$y - $pin_half_width}]] $width [um [expr {$y + $pin_half_width}]]"
      set layer M4
    }
  }
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}] ;"
  puts $lef "    PORT"
  puts $lef "      LAYER $layer ;"
  puts $lef "        RECT $rect ;"
  puts $lef "    END"
  puts $lef "  END $name"
}

foreach net {VDD VSS} {
  puts $lef "  PIN $net"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}] ;"
  puts $lef "    PORT"
  puts $lef "      LAYER M6 ;"
  foreach strap $straps {
    lassign $strap strap_net low high
    if {$strap_net eq $net} {
      puts $lef "        RECT 0.000 [um $low] $width [um $high] ;"
    }
  }
  puts $lef "    END"
  puts $lef "  END $net"
}

# Obstructions: M1 to M5 inside a margin that keeps pin access free, M6
# between the straps and outside the band
set margin 0.2
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5} {
  puts $lef "    LAYER $layer ;"
  puts $lef "      RECT 0.000 [um $margin] [um [expr {$width - $margin}]] [um [expr {$height - $margin}]] ;"
}
puts $lef "    LAYER M6 ;"
set gap 0.1
set low 0.0
foreach strap [concat $straps [list [list band $band_low $band_high]]] {
  lappend edges [lrange $strap 1 2]
}
set edges [lsort -real -index 0 $edges]
lappend edges [list $height $height]
foreach edge $edges {
  lassign $edge strap_low strap_high
  set top [expr {$strap_low - $gap}]
  if {$top - $low > 0.1} {
    puts $lef "      RECT 0.000 [um $low] $width [um $top] ;"
  }
  set low [expr {$strap_high + $gap}]
}
puts $lef "  END"
puts $lef "END dmm_tile"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

# Liberty, slow corner, times in ps. Budgets: the stream register is the
# first and last flop at the long edges, the load and hit-return ports have
# a buffer stage inside the tile.
set setup_ps {st_in 70 ld_ 90 hr_ready 120 rst_n 120 scan_ 150}
set output_ps {st_out 160 hr_ 200 scan_out 200}
set hold_ps 10
set input_cap 1.0

proc budget {table name} {
  foreach {prefix value} $table {
    if {[string match "$prefix*" $name]} {
      return $value
    }
  }
  return 150
}

set lib [open [file join $out_dir dmm_tile_slow.lib] w]
puts $lib "library (dmm_tile_plan) {"
puts $lib "  delay_model : table_lookup ;"
puts $lib "  time_unit : \"1ps\" ;"
puts $lib "  voltage_unit : \"1V\" ;"
puts $lib "  current_unit : \"1mA\" ;"
puts $lib "  leakage_power_unit : \"1pW\" ;"
puts $lib "  pulling_resistance_unit : \"1kohm\" ;"
puts $lib "  capacitive_load_unit (1, ff) ;"
puts $lib "  nom_process : 1 ;"
puts $lib "  nom_temperature : 100 ;"
puts $lib "  nom_voltage : 0.63 ;"
puts $lib "  slew_lower_threshold_pct_rise : 10 ;"
puts $lib "  slew_upper_threshold_pct_rise : 90 ;"
puts $lib "  slew_lower_threshold_pct_fall : 10 ;"
puts $lib "  slew_upper_threshold_pct_fall : 90 ;"
puts $lib "  input_threshold_pct_rise : 50 ;"
puts $lib "  input_threshold_pct_fall : 50 ;"
puts $lib "  output_threshold_pct_rise : 50 ;"
puts $lib "  output_threshold_pct_fall : 50 ;"
puts $lib "  default_max_transition : 320 ;"
puts $lib "  voltage_map (VDD, 0.63) ;"
puts $lib "  voltage_map (VSS, 0.0) ;"
puts $lib "  cell (dmm_tile) {"
puts $lib "    area : [um [expr {$width * $height}]] ;"
puts $lib "    dont_touch : true ;"
puts $lib "    dont_use : true ;"

# Bus pins are written bit by bit, which every reader of this file accepts
foreach pin $pins {
  lassign $pin name direction edge
  set direction [string tolower $direction]
  puts $lib "    pin (\"$name\") {"
  puts $lib "      direction : $direction ;"
  if {$name eq "clk"} {
    puts $lib "      clock : true ;"
    puts $lib "      capacitance : 2.0 ;"
  } elseif {$direction eq "input"} {
    puts $lib "      capacitance : $input_cap ;"
    puts $lib "      timing () {"
    puts $lib "        related_pin : \"clk\" ;"
    puts $lib "        timing_type : setup_rising ;"
    puts $lib "        rise_constraint (scalar) { values (\"[budget $setup_ps $name]\") ; }"
    puts $lib "        fall_constraint (scalar) { values (\"[budget $setup_ps $name]\") ; }"
    puts $lib "      }"
    puts $lib "      timing () {"
    puts $lib "        related_pin : \"clk\" ;"
    puts $lib "        timing_type : hold_rising ;"
    puts $lib "        rise_constraint (scalar) { values (\"$hold_ps\") ; }"
    puts $lib "        fall_constraint (scalar) { values (\"$hold_ps\") ; }"
    puts $lib "      }"
  } else {
    puts $lib "      max_capacitance : 40 ;"
    puts $lib "      timing () {"
    puts $lib "        related_pin : \"clk\" ;"
    puts $lib "        timing_type : rising_edge ;"
    puts $lib "        cell_rise (scalar) { values (\"[budget $output_ps $name]\") ; }"
    puts $lib "        cell_fall (scalar) { values (\"[budget $output_ps $name]\") ; }"
    puts $lib "        rise_transition (scalar) { values (\"40\") ; }"
    puts $lib "        fall_transition (scalar) { values (\"40\") ; }"
    puts $lib "      }"
  }
  puts $lib "    }"
}
foreach net {VDD VSS} {
  puts $lib "    pg_pin ($net) {"
  puts $lib "      pg_type : [expr {$net eq "VDD" ? "primary_power" : "primary_ground"}] ;"
  puts $lib "      voltage_name : $net ;"
  puts $lib "    }"
}
puts $lib "  }"
puts $lib "}"
close $lib

puts "dmm_tile plan: $width x $height um, [llength $pins] signal pins, [llength $straps] M6 straps"
