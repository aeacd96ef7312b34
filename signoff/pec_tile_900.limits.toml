kind = "block"
kit = "asap7"
cells = 48000

# the 900 MHz grade of the tile
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# the outline frozen with the RTL: 79.704 x 72.090 um, 62% utilization at floorplan
[[goal]]
figure = "die_area_um2"
max = 5746.0
