# gorgonea_dmm, the top: spine logic, twelve SRAMs and eight hardened tiles,
# as released in 1.0
include = ["signoff/gorgonea_dmm.limits.toml", "signoff/gorgonea_dmm.base.toml"]

[files]
synth = "build/gorgonea_dmm/synth/synth.v"
def = "build/gorgonea_dmm/final.def"
gds = "build/gorgonea_dmm/final.gds"
