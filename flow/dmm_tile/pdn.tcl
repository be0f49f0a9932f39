# dmm_tile power grid: M1 and M2 rails, M5 straps, and M6 straps that are the
# tile's supply pins, kept out of the reserved M6 bands

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins $reserved_layer

# Rails
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins

# M5 straps, centred on the core
set core_box [$block getCoreArea]
set core_width [expr {([$core_box xMax] - [$core_box xMin]) / double($dbu)}]
set m5_pair [expr {2 * [dict get $m5_strap width] + [dict get $m5_strap spacing]}]
set m5_pitch [dict get $m5_strap pitch]
set m5_count [expr {int(($core_width - $m5_pair) / $m5_pitch) + 1}]
set m5_offset [expr {($core_width - ($m5_count - 1) * $m5_pitch - $m5_pair) / 2}]
add_pdn_stripe -grid tile -layer M5 -width [dict get $m5_strap width] \
  -spacing [dict get $m5_strap spacing] -pitch $m5_pitch -offset [format %.3f $m5_offset]

# M6 straps
# One VDD and VSS pair halfway between each two reserved bands, so the pair
# sits as far from the top's buses as the bands allow.
set pair_height [expr {2 * [dict get $m6_strap width] + [dict get $m6_strap spacing]}]
set core_bottom [[$block getCoreArea] yMin]
for {set band 1} {$band < [llength $band_list]} {incr band} {
  set below [lindex $band_list [expr {$band - 1}] 1]
  set above [lindex $band_list $band 0]
  set centre [expr {($below + $above) / 2.0}]
  set offset [expr {($centre - $core_bottom) / double($dbu) - $pair_height / 2}]
  add_pdn_stripe -grid tile -layer $reserved_layer -width [dict get $m6_strap width] \
    -spacing [dict get $m6_strap spacing] -offset [format %.3f $offset] -number_of_straps 1 \
    -pitch [expr {$die_height / double($dbu)}]
}

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen
