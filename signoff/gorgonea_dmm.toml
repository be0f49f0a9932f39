# gorgonea_dmm, the top: spine logic, twelve SRAMs and eight hardened tiles,
# as released in 1.0
include = ["signoff/gorgonea_dmm.limits.toml", "signoff/gorgonea_dmm.base.toml"]

[files]
synth = "build/gorgonea_dmm/synth/synth.v"
def = "build/gorgonea_dmm/final.def"
gds = "build/gorgonea_dmm/final.gds"

# Hardened tile of releases 1.0 and 1.1, with its views from the tile's own flow
[[macro]]
name = "dmm_tile"
lef = "build/dmm_tile/views/dmm_tile.lef"
gds = "build/dmm_tile/final.gds"
lib = { slow = "build/dmm_tile/views/dmm_tile_slow.lib", typical = "build/dmm_tile/views/dmm_tile_typical.lib", fast = "build/dmm_tile/views/dmm_tile_fast.lib" }
