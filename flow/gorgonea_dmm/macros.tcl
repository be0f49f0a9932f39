# SRAM rows of the spine, in the order of the data flow from south to north
#
# Every SRAM has its pins on one short edge (M4), on the west side in R0. The
# SRAMs are set in facing pairs, one in MY and one in R0, so that both pin
# edges face one lane of logic that holds their registers and hold buffers;
# no pin edge faces another SRAM's back.
#
# From south to north: the request table's first two SRAMs; the ray intake
# with the request table's third SRAM; the commit register files in the
# middle; the displacement buffer at the north end. No row is wider than two
# 64x256 SRAMs and a 256x128 one, so the spine's width follows its cells.

# SRAMs by role, found by master and by hierarchy: the request table's
# 64x256 SRAMs lie under its unit, the displacement buffer's under the North
# unit
set ray_srams [masters_of fakeram_256x128]
set big_srams [masters_of fakeram7_64x256]
set table_srams [insts_matching $big_srams *request*]
set buffer_srams [lmap inst $big_srams {expr {$inst in $table_srams ? [continue] : $inst}}]
set commit_srams [masters_of fakeregfile_128x64]

foreach {role list count} [list "ray intake" $ray_srams 3 "request table" $table_srams 3 \
    "displacement buffer" $buffer_srams 2 commit $commit_srams 4] {
  if {[llength $list] != $count} {
    error "$role: found [llength $list] SRAMs, expected $count"
  }
}

proc sram_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Origins on the site grid in x, and in y on a grid common to the rows and
# the M4 tracks, so that every SRAM pin sits on a track
set grid_y 2.16

#
# In x each SRAM then moves by less than an M5 pitch, so that its pins lie
# halfway between two M5 tracks. The router then reaches them on M4 from the
# lane. Where an M5 track crossed a 24 nm pin, it dropped a via onto the pin
# whose M4 enclosure reached the SRAM's M4 supply pins 48 nm inside the edge:
# 180 faults at one SRAM whose pins touched a track, and 1,260 at the four
# register files with every pin centred on a track.
proc place_sram {inst x y orient} {
  set x [snap $x $::site_w]
  set y [snap $y $::grid_y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus PLACED
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      align_pin_to_track $inst [$mterm getName] M5
      break
    }
  }
  set m5 [[[ord::get_db_block] getTech] findLayer M5]
  lassign [$inst getLocation] x_dbu y_dbu
  $inst setLocation [expr {$x_dbu + [$m5 getPitch] / 2}] $y_dbu
  $inst setPlacementStatus FIRM
}

lassign [sram_size [lindex $ray_srams 0]] ray_w ray_h
lassign [sram_size [lindex $table_srams 0]] table_w table_h
lassign [sram_size [lindex $commit_srams 0]] commit_w commit_h

# South strip: the South port registers and, at its west end beside tile 0's
# south edge, the feeder output register. North strip: the North port
# registers and the stream turn register.
set south_strip 8.64
set north_strip 8.64

# Edge lanes
# No SRAM touches the spine's long edges: a lane of logic along each one
# takes the load and hit-return ports of the tiles that face it.
set west_x [expr {$spine_x0 + $edge_lane}]
set east_x [expr {$spine_x1 - $edge_lane}]
set middle_x [expr {($spine_x0 + $spine_x1) / 2.0}]

# Row heights: the request table row on the South strip, the displacement
# buffer row under the North strip, and the ray intake and commit rows
# spread evenly between them, so that logic lies between every two rows
set table_y $south_strip
set buffer_y [expr {floor(($die_h - $north_strip - $table_h) / $grid_y) * $grid_y}]
set free_h [expr {$buffer_y - ($table_y + $table_h) - $ray_h - $commit_h}]
if {$free_h < 6 * $sram_halo} {
  error "spine too short for its SRAM rows: [format %.1f $free_h] um left between rows"
}
set ray_y [expr {floor(($table_y + $table_h + $free_h / 3.0) / $grid_y) * $grid_y}]
set commit_y [expr {floor(($ray_y + $ray_h + $free_h / 3.0) / $grid_y) * $grid_y}]

lassign $table_srams table0 table1 table2
lassign $ray_srams ray0 ray1 ray2
lassign $commit_srams commit0 commit1 commit2 commit3
lassign $buffer_srams buffer0 buffer1

# Request table row: RT0 and RT1 face one wide lane, in the middle of the
# spine above the South pins
set x [expr {$middle_x - $table_w - $sram_wide_lane / 2.0}]
place_sram $table0 $x $table_y MY
place_sram $table1 [expr {$x + $table_w + $sram_wide_lane}] $table_y R0

# Ray intake row: RI0 and RI1 face a lane at the west end; RI2 and RT2 face
# a wide lane at the east end
place_sram $ray0 $west_x $ray_y MY
place_sram $ray1 [expr {$west_x + $ray_w + $sram_lane}] $ray_y R0
set x [expr {$east_x - $table_w - $sram_wide_lane - $ray_w}]
place_sram $ray2 $x $ray_y MY
place_sram $table2 [expr {$x + $ray_w + $sram_wide_lane}] $ray_y R0

# Commit row: one facing pair for each bank, in the middle of the spine
set x [expr {$middle_x - 2 * $commit_w - $sram_lane - $sram_halo}]
place_sram $commit0 $x $commit_y MY
place_sram $commit1 [expr {$x + $commit_w + $sram_lane}] $commit_y R0
set x [expr {$x + 2 * $commit_w + $sram_lane + 2 * $sram_halo}]
place_sram $commit2 $x $commit_y MY
place_sram $commit3 [expr {$x + $commit_w + $sram_lane}] $commit_y R0

# Displacement buffer row: one facing pair in the middle, under the North
# strip
set x [expr {$middle_x - $table_w - $sram_wide_lane / 2.0}]
place_sram $buffer0 $x $buffer_y MY
place_sram $buffer1 [expr {$x + $table_w + $sram_wide_lane}] $buffer_y R0
