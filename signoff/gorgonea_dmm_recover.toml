# gorgonea_dmm after its power recovery (from release 1.2 on): the top, after
# its supply trim, with spine cells on paths that have slack to spare moved to
# a higher threshold voltage, and the recovered tile in every slot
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

# Threshold-voltage swaps in place on the trimmed layout
# Every cell keeps its place, outline and pins, and every wire stays, so only
# the masters of the swapped cells differ: logic allows that as a resize.
[frozen]
start = "build/gorgonea_dmm_trim/final.def"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the power recovery swaps spine cells for their higher threshold-voltage twins in place"

# Targets of the recovery: less power on the same workload than the trimmed
# top before its recovery, with setup and hold no worse than that layout's
# sign-off (Spine mend, release 1.3: +3.770 ps setup and +6.987 ps hold in
# the partial run the recovery starts from; 138.17 mW for the spine and its
# SRAMs in a partial power run, plus 8 x 30.734 mW for the tile before its
# recovery, 384.04 mW)
[[goal]]
figure = "power_mw"
max = 384.0

[[goal]]
figure = "setup_slack_ns"
min = 0.00377

[[goal]]
figure = "hold_slack_ns"
min = 0.006987
