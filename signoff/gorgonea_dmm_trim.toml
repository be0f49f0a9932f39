# gorgonea_dmm after the release 1.1 supply trim: the 1.0 top with its M9
# straps and supply pins cut back to the die
include = ["signoff/gorgonea_dmm.limits.toml", "signoff/gorgonea_dmm.base.toml"]

[files]
synth = "build/gorgonea_dmm/synth/synth.v"
def = "build/gorgonea_dmm_trim/final.def"
gds = "build/gorgonea_dmm_trim/final.gds"

# Hardened tile of releases 1.0 and 1.1, with its views from the tile's own flow
[[macro]]
name = "dmm_tile"
lef = "build/dmm_tile/views/dmm_tile.lef"
gds = "build/dmm_tile/final.gds"
lib = { slow = "build/dmm_tile/views/dmm_tile_slow.lib", typical = "build/dmm_tile/views/dmm_tile_typical.lib", fast = "build/dmm_tile/views/dmm_tile_fast.lib" }

# Metal-only ECO on the final 1.0 layout
# Everything but the M9 supply metal and the supply pins stays as it was:
# cells, nets, places, clock tree, ports, signal pins, outline, and every
# wire and via from M1 to M8.
[frozen]
start = "build/gorgonea_dmm/final.def"
keep = ["ports", "netlist", "logic", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8"]
reason = "release 1.1 cuts only the M9 straps and the supply pins back to the die outline"
