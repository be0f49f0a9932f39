# dmm_tile floorplan: outline, rows, tracks, reserved bands, taps, pins,
# power grid and the scan swap

source flow/dmm_tile/setup.tcl
source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl

read_verilog $netlist
link_design $design
read_sdc $sdc
source $rc_script

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# Cell area as the scan swap will leave it, over the target utilization, in
# whole rows and sites at a width of three times the height.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [$master getWidth]
  if {[dict exists $scan_twins [$master getName]]} {
    set width [[$db findMaster [dict get $scan_twins [$master getName]]] getWidth]
  }
  set cell_area [expr {$cell_area + double($width) * [$master getHeight] / ($dbu * $dbu)}]
}
foreach lib [$db getLibs] {
  if {[set found [$lib findSite $site]] ne "NULL"} {
    set site_width [expr {[$found getWidth] / double($dbu)}]
  }
}
set core_area [expr {$cell_area / $utilization}]
set rows [expr {int(ceil(sqrt($core_area / $aspect) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]

# The die's width and height are an odd number of half pin pitches, so that a
# copy turned by 180 degrees keeps its M4 and M5 pins on the top's tracks.
proc on_half_pitch {length pitch} {
  while {$length % $pitch != $pitch / 2} {
    incr length
  }
  return $length
}
set pin_pitch [[[$db getTech] findLayer $stream_pin_layer] getPitch]
set margin [expr {round($core_margin * $dbu)}]
set die_width [on_half_pitch [expr {round($core_width * $dbu) + 2 * $margin}] $pin_pitch]
set die_height [on_half_pitch [expr {round($core_height * $dbu) + 2 * $margin}] $pin_pitch]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: cell area %.1f um2 with scan, core %.3f x %.3f um, %d rows, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $rows [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]]

# Reserved M6 bands
# Routing obstructions cover the metal of the reserved tracks over the whole
# width, so the tile's router leaves them to the top. The abstract is written
# without them.
set layer [[$db getTech] findLayer $reserved_layer]
set track_grid [$block findTrackGrid $layer]
set tracks [$track_grid getGridY]
set reserved [expr {int(ceil([llength $tracks] * $reserved_share))}]
set bands [expr {max(1, round($die_height / double($dbu) / $band_pitch))}]
set band_tracks [expr {int(ceil(double($reserved) / $bands))}]
set half_width [expr {[$layer getWidth] / 2}]
set band_file [open $build/reserved_bands.txt w]
puts $band_file "# layer $reserved_layer, $reserved of [llength $tracks] tracks in $bands bands of $band_tracks (um: bottom top)"
set band_list {}
for {set band 0} {$band < $bands} {incr band} {
  set centre [expr {($band + 0.5) * $die_height / $bands}]
  set first 0
  while {$first + 1 < [llength $tracks] && [lindex $tracks [expr {$first + $band_tracks / 2}]] < $centre} {
    incr first
  }
  set bottom [expr {[lindex $tracks $first] - $half_width}]
  set top [expr {[lindex $tracks [expr {$first + $band_tracks - 1}]] + $half_width}]
  odb::dbObstruction_create $block $layer 0 $bottom $die_width $top
  lappend band_list [list $bottom $top]
  puts $band_file [format "%.3f %.3f" [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}]]
}
close $band_file

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

source flow/dmm_tile/pins.tcl
source flow/dmm_tile/pdn.tcl

# Scan swap
swap_scan_flops $scan_twins scan_en

report_cell_mix $build/floorplan_cells.txt
write_db $build/floorplan.odb
write_def $build/floorplan.def
