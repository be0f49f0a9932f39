# dmm_tile: what every layout of the tile is judged by, included by
# signoff/dmm_tile.toml (releases 1.0 and 1.1) and
# signoff/dmm_tile_recover.toml (release 1.2)
design = "designs/dmm_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/dmm_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmm_tile.sdc"]

# Tile port budgets
# Shares of the period outside the tile, derived in the constraints so that a
# tile-to-tile and a spine-to-tile hop each close in one cycle in flat timing.
[[timing.port]]
name = "*"
input_pct = [0, 45]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["st_in*"]
input_pct = [0, 60]

[[timing.port]]
name = ["st_out*"]
output_pct = [0, 65]

[[timing.port]]
name = ["hr_ready", "rst_n", "scan_en", "scan_in"]
input_pct = [0, 50]

# Scan is added by the layout flow: the flops are swapped for their scan twins
# after the floorplan and stitched into one chain after a first placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan swap and chain are database edits of the layout flow"

# Unreachable branches of the result unit
[[coverage.exclude]]
module = "dmm_result_unit"
text = ["default: begin"]
reason = "state_q is reset to IDLE and only ever loaded with IDLE, DIVIDE or OFFER, so the fourth code of the two-bit state never occurs"

[[coverage.exclude]]
module = "dmm_result_unit"
text = ["if (lane_q == LANE_W'(l))", "if (next_lane == LANE_W'(l))"]
reason = "with LANES_PER_TILE = 1 lane_q is reset to lane 0 and only loaded from next_lane, which is lane_q or the only lane 0, so the compare with the only lane never fails"
