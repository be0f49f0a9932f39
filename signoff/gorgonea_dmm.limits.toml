# Gorgonea-DMM top level (gorgonea_dmm): spine logic, twelve SRAMs and eight dmm_tile instances.
# Targets from the Gorgonea-DMM requirements: Targets; Interfaces; Floorplan; Function.

kind = "block"
kit = "asap7"

# Planned 31,000 cells of the top's own; this is twice that, as a ceiling.
cells = 62000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# South: requests and rays from traversal, 40% of the core period
[[timing.port]]
name = ["s_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# North: displacement reads and returns, 55%
[[timing.port]]
name = ["n_*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

# East: hit results, 50%
[[timing.port]]
name = ["e_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# West: register port on cfg_clk, 45% of its period
[[timing.port]]
name = ["w_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# The top's share of the 2% static drop per rail; each tile holds the other 0.5%.
[limits]
ir_drop_pct = 1.5

# 1.5 mW assumed in every SRAM for the drop
[power.macro_mw]
fakeram_256x128 = 1.5
fakeram7_64x256 = 1.5
fakeregfile_128x64 = 1.5

# The top routes to M7; M8 and M9 carry power only.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Throughput: one micro-triangle per lane per cycle, so a 16-ray level-3
# request streams in 64 cycles at two lanes a tile and 128 at one.
[[goal]]
figure = "l3_lane_cycles"
value = "bench_l3_batch_cycles * bench_lanes_per_tile"
max = 128

# Die outline at RTL freeze: the tile columns at 68%, the spine's cells at 62%
# of the rows that its twelve SRAMs leave, channels of at most 10 um
# (Gorgonea-DMM floorplan, Die and channels: 530.064 x 300.51 um).
[[goal]]
figure = "die_area_um2"
max = 159300
