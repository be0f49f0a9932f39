# Top power grid
#
# M8 and M9 straps cover the die and are its supply pins. M7 straps under
# them cross the tiles and join each tile's M6 supply straps, which are the
# tile's pins. In the spine the cells' M1 and M2 rails rise through M5 and M6
# straps to M7, and the SRAMs' M4 pins join the M5 straps that cross them.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 pairs over the tile columns
# Each tile draws its current through the midpoints of its M6 supply straps,
# and the M6 run from there to the nearest M7 via of the same net set most of
# the top's drop. So one VSS and VDD pair straddles the strap midpoints of
# each tile column: the pitch is the distance between the two columns'
# midpoints in whole steps of at least 5.4 um, and the first strap is VSS.
set m7_width 0.544
proc strap_midpoint {inst} {
  set box [[$inst findITerm VDD] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}
set tile_midpoints [lsort -real [lmap inst [tile_insts] {strap_midpoint $inst}]]
set west_midpoint [lindex $tile_midpoints 0]
set east_midpoint [lindex $tile_midpoints end]
set m7_steps [expr {int(($east_midpoint - $west_midpoint) / 5.4)}]
set m7_pitch [format %.3f [expr {($east_midpoint - $west_midpoint) / $m7_steps}]]
set m7_offset [format %.3f [expr {fmod($west_midpoint - $m7_width, $m7_pitch)}]]
puts [format "pdn: tile strap midpoints at %.3f and %.3f um, M7 pairs every %s um from %s um" \
  $west_midpoint $east_midpoint $m7_pitch $m7_offset]

# Spine and die
# The spine's M5 straps stand every 2.7 um, as the tile's do: its rows of
# flops drew enough current that the M1 and M2 rails between straps set the
# drop (4.2% at 5.4 um, 2.6% at 2.7 um, in the placement's estimate). The M8 pairs
# stand every 5.4 um, so that the M7 run from a tile strap up to M8 is at most
# 2.7 um.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4

# Via pitches above M6 follow the cut spacing of the design rules, which is
# wider than the LEF's and is seen only at sign-off
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles: their M6 supply straps join the M7 straps. The halo reaches across
# every channel, so the spine's M5 and M6 straps stay out of the channels
# and off the M6 tracks that the tiles keep for the east and west buses.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells [$tile_master getName] \
  -halo [list $spine_gap $end_channel $spine_gap $end_channel]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs: M4 pins to the M5 straps
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_macros \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
