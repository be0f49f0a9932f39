# dmm_tile layout settings, by stage

set design dmm_tile
set build build/dmm_tile
if {[info exists ::env(TILE_BUILD)]} {
  set build $::env(TILE_BUILD)
}
set netlist $build/synth/synth.v
set sdc constraints/dmm_tile.sdc

# Floorplan
# The core is sized from the synthesized cells plus the growth of the scan
# swap, at the utilization and width-to-height ratio of the tile outline.
set utilization 0.68
set aspect 3.0
set core_margin 1.08

# Routing layers
# M7 and up belong to the top; M6 is shared with the top's buses (below).
set signal_layers M2-M6
set clock_layers M4-M6

# Reserved M6 tracks
# One third of the tile's M6 tracks carry the top's east and west buses across
# the tile. They lie in equal bands spread symmetrically over the height, so a
# copy turned by 180 degrees offers the same bands, and the tile's power and
# wires stay out of them.
set reserved_layer M6
set reserved_share [expr {1.0 / 3}]
set band_pitch 6.1

# Pins
# The stream crosses the long edges on M5; everything that faces the spine
# is on the east edge on M4. Pins stand two tracks apart.
set stream_pin_layer M5
set spine_pin_layer M4
set pin_spacing_tracks 2

# Power grid
# The tile holds 0.5% of static drop per rail, fed from its M6 pins. The M5
# pairs stand 2.7 um apart and are centred on the core, so that no stretch of
# M1 and M2 rail, the edges included, runs over 1.4 um from a strap.
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 2.7}
set m6_strap {width 0.288 spacing 0.096}

# Taps
set tap_distance 25

# Slice
# Register groups placed in bit-ordered columns before global placement. Each
# lane grows outward from the stream column; the numbers place the group's
# columns as a share of the distance from the stream column to the tile edge.
set slice_groups {
  stream_q  0
  sheared_q 0.22
  edge_q    0.46
}
set lane_pattern {g_lane\\?\[([0-9]+)\\?\]\.}
set column_gap 0.216

# Scan
set scan_strip 10.0

# Placement
# Setup repair before routing aims 20 ps beyond the clock, for what the
# routed wires take.
set place_density 0.74
set setup_margin 20

# Clock tree and repair
# The tree is estimated on M5, whose resistance is a third of the platform's
# clock wire figure. Hold is repaired at the slow and the fast corner.
set clock_wire_layer M5
set repair_corners {slow fast}
set hold_margin 20

# Routing
# Global routing keeps a quarter of every layer's tracks in hand for the
# detailed router. Fill goes in before detailed routing, so that no filler or
# decap lands against a wire.
set route_adjustment 0.25
