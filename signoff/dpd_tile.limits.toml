# Correlation tile: hardened partition, eight abutting copies in the top.
kind = "block"
kit = "asap7"
cells = 76000                  # ceiling: twice the estimate of 38,000 cells

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% supply budget

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.741
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Outline at the specification's starting utilization of 62%, from the netlist of the frozen RTL
# (54.4 x 159.8 um), with room for rounding to the placement grid
[[goal]]
figure = "die_area_um2"
max = 8800
