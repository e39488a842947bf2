# Nihal-TCE tile (tce_tile): the specification's limits for the hardened tile
kind = "block"
kit = "asap7"
cells = 40000                      # twice the tile estimate of 20,000 cells

[limits]
ir_drop_pct = 1.0                  # the tile's share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Outline: 58% utilization of the synthesized cells with their scan twins
# (2,541 um2 at 12 channels per group) gives a core of about 4,380 um2 and a
# die of about 4,660 um2 with its edge margin
[[goal]]
figure = "die_area_um2"
max = 4760.0
