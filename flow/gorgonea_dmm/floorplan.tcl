# Top floorplan: two columns of four tiles beside the spine, SRAM rows, pins and grid

source [file join [file dirname [info script]] setup.tcl]
open_design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Snap up to a grid given in microns
proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Tile outline, from whatever abstract was read
set tiles [tile_insts]
set tile_master [[lindex $tiles 0] getMaster]
set tile_w [microns [$tile_master getWidth]]
set tile_h [microns [$tile_master getHeight]]

# Channels
# The column ends carry the 185-bit stream into tile 0, through the turn
# register and out of tile 7, so they are wider than the hop between tiles,
# which only crosses the stream straight from one long edge to the next.
set end_channel 8.64
set tile_gap 4.32
set spine_gap 5.4

# Die height, from the tile columns
set row_h $row_height
set die_h [snap [expr {2 * $end_channel + 4 * $tile_h + 3 * $tile_gap}] $row_h]

# Spine width, from its cells at 62% of the free spine area
#
# The rows stop edge_rows short of the south and north die edges (below).
# Every flop is counted at the area of its scan twin, because the swap comes
# after the floorplan. Each SRAM blocks its outline and a keep-out of
# sram_halo on every side. The width is also held to the widest SRAM row:
# the ray intake row, with two facing pairs and the lanes along both spine
# edges that take the tiles' ports (macros.tcl).
set spine_util 0.62
set sram_halo 1.08
set sram_lane 7.56
set sram_wide_lane 10.8
set edge_lane 5.4

set twin_area {}
foreach {plain scan} $scan_twins {
  set master [[ord::get_db] findMaster $scan]
  if {$master ne "NULL"} {
    dict set twin_area $plain [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set cell_area 0.0
set cell_count 0
set flop_count 0
set sram_blocked 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set w [microns [$master getWidth]]
  set h [microns [$master getHeight]]
  if {[$master getType] eq "BLOCK"} {
    if {[$master getName] ne [$tile_master getName]} {
      lappend srams $inst
      set sram_blocked [expr {$sram_blocked + ($w + 2 * $sram_halo) * ($h + 2 * $sram_halo)}]
    }
    continue
  }
  incr cell_count
  if {[dict exists $twin_area [$master getName]]} {
    set cell_area [expr {$cell_area + [dict get $twin_area [$master getName]]}]
    incr flop_count
  } else {
    set cell_area [expr {$cell_area + $w * $h}]
  }
}

set table_w [microns [[[ord::get_db] findMaster fakeram7_64x256] getWidth]]
set ray_w [microns [[[ord::get_db] findMaster fakeram_256x128] getWidth]]
set spine_w_rows [expr {3 * $ray_w + $table_w + $sram_lane + $sram_wide_lane + 2 * $sram_halo + 2 * $edge_lane}]
set edge_rows 4
set spine_w_area [expr {($cell_area / $spine_util + $sram_blocked) / ($die_h - 2 * $edge_rows * $row_h)}]
set grid_x 0.432
set spine_w_rule [snap [expr {max($spine_w_rows, $spine_w_area)}] $grid_x]

# The die outline has been frozen since the RTL freeze, as the specification's
# die-area goal, so the spine keeps the width that the rule gave then. The
# rule is still reported, and a spine that the rows can't hold stops here.
set spine_w 124.848
if {$spine_w < $spine_w_rows} {
  error "floorplan: the SRAM rows need [format %.3f $spine_w_rows] um, more than the frozen spine"
}

# Die width: tile, channel, spine, channel, tile
set west_x 0.0
set spine_x0 [snap [expr {$west_x + $tile_w + $spine_gap}] $grid_x]
set spine_x1 [expr {$spine_x0 + $spine_w}]
set east_x [snap [expr {$spine_x1 + $spine_gap}] $grid_x]
set die_w [snap [expr {$east_x + $tile_w}] $grid_x]

puts [format "floorplan: tile %.3f x %.3f um, die %.3f x %.3f um" $tile_w $tile_h $die_w $die_h]
puts [format "floorplan: %d cells (%d flops), %.0f um2 with scan, SRAMs block %.0f um2" \
  $cell_count $flop_count $cell_area $sram_blocked]
puts [format "floorplan: spine %.3f um wide, frozen (rule %.3f: %.3f for 62%%, %.3f for the SRAM rows)" $spine_w $spine_w_rule \
  $spine_w_area $spine_w_rows]

initialize_floorplan -die_area [list 0 0 $die_w $die_h] -core_area [list 0 0 $die_w $die_h] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Rows only in the spine
# The tile columns and their channels hold no cells of the top, so the rows
# that cross them are removed and remade over the spine alone.
#
# The rows also stop four rows short of the south and north die edges. A
# row at the edge puts its rail and the rail's via stack up to M5 beside the
# pins there, and the router could not reach those pins without spacing and
# end-of-line faults against VSS.
set site_master [[lindex [$block getRows] 0] getSite]
set site_w [microns [$site_master getWidth]]
set row_y_low [expr {round($edge_rows * $row_h * $dbu)}]
set row_y_high [expr {round(($die_h - $edge_rows * $row_h) * $dbu)}]
foreach row [$block getRows] {
  set orient [$row getOrient]
  set y [lindex [$row getOrigin] 1]
  set name [$row getName]
  odb::dbRow_destroy $row
  if {$y < $row_y_low || $y + round($row_h * $dbu) > $row_y_high} {
    continue
  }
  odb::dbRow_create $block $name $site_master [expr {round($spine_x0 * $dbu)}] $y $orient \
    HORIZONTAL [expr {round($spine_w / $site_w)}] [$site_master getWidth]
}

# Moves a macro by less than a track pitch so that one of its pins lies on a
# track of its layer. East-column tiles are mirrored, so their pins fall off
# the tracks by half a pitch unless the outline happens to suit.
proc align_pin_to_track {inst pin_name layer_name} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    return
  }
  set layer [[$block getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set box [$iterm getBBox]
  lassign [$inst getLocation] x y
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    set tracks [$grid getGridY]
  } else {
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    set tracks [$grid getGridX]
  }
  set shift 0
  set best -1
  foreach track $tracks {
    set distance [expr {abs($track - $center)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set shift [expr {$track - $center}]
    }
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    $inst setLocation $x [expr {$y + $shift}]
  } else {
    $inst setLocation [expr {$x + $shift}] $y
  }
}

# Tile columns
# West column in R0, tiles 0 (south) to 3 (north); east column in R180,
# tiles 4 (north) to 7 (south). Every tile's east short edge, with the load,
# hit-return and clock pins, then faces the spine.
for {set index 0} {$index < 8} {incr index} {
  set inst [lindex $tiles $index]
  if {$index < 4} {
    set x $west_x
    set y [expr {$end_channel + $index * ($tile_h + $tile_gap)}]
    set orient R0
  } else {
    set x $east_x
    set y [expr {$end_channel + (7 - $index) * ($tile_h + $tile_gap)}]
    set orient R180
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus PLACED
  align_pin_to_track $inst clk M4
  align_pin_to_track $inst {st_in[0]} M5
  $inst setPlacementStatus FIRM
}

# The tile columns and channels take no cells
create_blockage -region [list 0 0 $spine_x0 $die_h]
create_blockage -region [list $spine_x1 0 $die_w $die_h]

source $flow_dir/macros.tcl

# Keep-outs, taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

source $flow_dir/pins.tcl
source $flow_dir/pdn.tcl

# Floorplan figures for the check and the placement
set rows_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows_area [expr {$rows_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
puts [format "floorplan: spine rows %.0f um2, cells with scan at %.1f%%" $rows_area \
  [expr {100.0 * $cell_area / $rows_area}]]

write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
