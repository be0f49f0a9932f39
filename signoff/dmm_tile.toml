# dmm_tile, the intersection tile hardened once and placed eight times at the
# top, as released in 1.0 and 1.1
include = ["signoff/dmm_tile.limits.toml", "signoff/dmm_tile.base.toml"]

[files]
synth = "build/dmm_tile/synth/synth.v"
def = "build/dmm_tile/final.def"
gds = "build/dmm_tile/final.gds"
