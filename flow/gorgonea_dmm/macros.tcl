# SRAM rows of the spine, in the order of the data flow from south to north
#
# Every SRAM has its pins on one short edge (M4), on the west side in R0. The
# SRAMs are set in pairs, back to back or facing, so that each pin edge faces
# a lane of logic that holds the SRAM's registers and hold buffers; no pin
# edge faces another SRAM.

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

proc place_sram {inst x y orient} {
  set x [snap $x $::site_w]
  set y [snap $y $::grid_y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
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

# Request table row, across the spine above the South strip
# RT0 and RT1 face one wide lane; RT2 sits at the east end and faces the
# east edge lane, which its pin lane widens.
set y $south_strip
lassign $table_srams table0 table1 table2
place_sram $table0 $west_x $y MY
place_sram $table1 [expr {$west_x + $table_w + $sram_wide_lane}] $y R0
place_sram $table2 [expr {$east_x - $sram_wide_lane - $table_w}] $y MY

# Displacement buffer row height, at the north end below the North strip
set buffer_y [expr {floor(($die_h - $north_strip - $table_h) / $grid_y) * $grid_y}]

# Ray intake row, in the same pattern, halfway between the two
set table_top [expr {$south_strip + $table_h}]
set ray_y [expr {floor(($table_top + $buffer_y - $ray_h) / 2.0 / $grid_y) * $grid_y}]
if {$ray_y - $table_top < 2 * $sram_halo || $buffer_y - $ray_y - $ray_h < 2 * $sram_halo} {
  error "spine too short for its SRAM rows: [expr {$table_top + $ray_h + 4 * $sram_halo}] um between the strips"
}
lassign $ray_srams ray0 ray1 ray2
place_sram $ray0 $west_x $ray_y MY
place_sram $ray1 [expr {$west_x + $ray_w + $sram_lane}] $ray_y R0
place_sram $ray2 [expr {$east_x - $sram_lane - $ray_w}] $ray_y MY

# Commit in the middle of the spine, between the ray intake SRAMs: two pairs,
# each pair facing one lane, one pair for each bank
set commit_width [expr {4 * $commit_w + 2 * $sram_lane + 2 * $sram_halo}]
set free_x0 [expr {$west_x + 2 * $ray_w + $sram_lane}]
set free_x1 [expr {$east_x - $sram_lane - $ray_w}]
set x [expr {($free_x0 + $free_x1 - $commit_width) / 2.0}]
set y [expr {($die_h - $commit_h) / 2.0}]
lassign $commit_srams commit0 commit1 commit2 commit3
place_sram $commit0 $x $y MY
place_sram $commit1 [expr {$x + $commit_w + $sram_lane}] $y R0
set x [expr {$x + 2 * $commit_w + $sram_lane + 2 * $sram_halo}]
place_sram $commit2 $x $y MY
place_sram $commit3 [expr {$x + $commit_w + $sram_lane}] $y R0

# Displacement buffer at the north end, one pair facing a wide lane in the
# middle of the spine, below the North strip
set pair_width [expr {2 * $table_w + $sram_wide_lane}]
set x [expr {($spine_x0 + $spine_x1 - $pair_width) / 2.0}]
lassign $buffer_srams buffer0 buffer1
place_sram $buffer0 $x $buffer_y MY
place_sram $buffer1 [expr {$x + $table_w + $sram_wide_lane}] $buffer_y R0
