# dmm_tile after the release 1.2 power recovery: the 1.1 tile with cells on
# paths that have slack to spare moved to a higher threshold voltage
include = ["signoff/dmm_tile.limits.toml", "signoff/dmm_tile.base.toml"]

[files]
synth = "build/dmm_tile/synth/synth.v"
def = "build/dmm_tile_recover/final.def"
gds = "build/dmm_tile_recover/final.gds"

# Threshold-voltage swaps in place on the final 1.1 layout
# Every cell keeps its place, outline and pins, and every wire stays, so only
# the masters of the swapped cells differ: logic allows that as a resize.
[frozen]
start = "build/dmm_tile/final.def"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "release 1.2 swaps cells for their higher threshold-voltage twins in place"

# Targets of release 1.2: less power on the same workload, with setup and
# hold no worse than release 1.1's sign-off (+10.064 ps and +9.574 ps)
[[goal]]
figure = "power_mw"
max = 30.73

[[goal]]
figure = "setup_slack_ns"
min = 0.010064

[[goal]]
figure = "hold_slack_ns"
min = 0.009574
