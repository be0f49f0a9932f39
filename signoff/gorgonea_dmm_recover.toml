# gorgonea_dmm after the release 1.2 power recovery: the 1.1 top, after its
# supply trim, with spine cells on paths that have slack to spare moved to a
# higher threshold voltage, and the recovered tile in every slot
include = ["signoff/gorgonea_dmm.limits.toml", "signoff/gorgonea_dmm.base.toml"]

[files]
synth = "build/gorgonea_dmm/synth/synth.v"
def = "build/gorgonea_dmm_recover/final.def"
gds = "build/gorgonea_dmm_recover/final.gds"

# The recovered tile and its own sign-off run
[[macro]]
name = "dmm_tile"
lef = "build/dmm_tile_recover/views/dmm_tile.lef"
gds = "build/dmm_tile_recover/final.gds"
lib = { slow = "build/dmm_tile_recover/views/dmm_tile_slow.lib", typical = "build/dmm_tile_recover/views/dmm_tile_typical.lib", fast = "build/dmm_tile_recover/views/dmm_tile_fast.lib" }
report = "build/signoff/dmm_tile_recover/report.json"

# Threshold-voltage swaps in place on the final 1.1 layout
# Every cell keeps its place, outline and pins, and every wire stays, so only
# the masters of the swapped cells differ: logic allows that as a resize.
[frozen]
start = "build/gorgonea_dmm_trim/final.def"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "release 1.2 swaps spine cells for their higher threshold-voltage twins in place"

# Targets of release 1.2: less power on the same workload, with setup and
# hold no worse than release 1.1's sign-off (+3.770 ps and +11.151 ps)
[[goal]]
figure = "power_mw"
max = 379.3

[[goal]]
figure = "setup_slack_ns"
min = 0.00377

[[goal]]
figure = "hold_slack_ns"
min = 0.011151
