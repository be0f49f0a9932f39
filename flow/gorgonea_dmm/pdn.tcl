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

# Spine and die
# The spine's M5 straps stand twice as close as the tile's: its rows of flops
# drew enough current that the M1 and M2 rails between straps set the drop
# (4.2% at 5.4 um, 2.6% at 2.7 um, in the placement's estimate).
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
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
