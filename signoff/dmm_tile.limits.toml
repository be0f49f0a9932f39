# Gorgonea-DMM intersection tile (dmm_tile), hardened once and placed eight times.
# Targets from the Gorgonea-DMM requirements: Targets; Floorplan; Function (tiles).

kind = "block"
kit = "asap7"

# Planned 38,000 cells at two lanes; this is twice that, as a ceiling.
cells = 76000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# The tile's share of the 2% static drop per rail; the top holds the other 1.5%.
[limits]
ir_drop_pct = 0.5

# Tiles route M1 to M6 and carry no supply above M6.
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Tile outline at RTL freeze: about 3:1, cells at 68% of the core
# (Gorgonea-DMM floorplan, Tile outline: 196.872 x 67.512 um).
[[goal]]
figure = "die_area_um2"
max = 13300
