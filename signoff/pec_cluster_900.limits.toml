kind = "block"
kit = "asap7"
cells = 28000

# the 900 MHz grade of the cluster
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.port]]
name = "net_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the stated 4 and 7 mW scaled to 900 MHz (4.5 and 7.875 mW), less the 2.55 mW that each SRAM's
# own Liberty gives with its clock running at 900 MHz (2 x 1.345 pJ x 0.9 GHz + 0.13 mW)
[power]
macro_mw.fakeram_256x64 = 1.95
macro_mw.fakeram_256x128 = 5.33

[[goal]]
figure = "bench_simd_macs_per_cycle"
min = 8.0

# the outline frozen with the RTL: 371.520 x 204.120 um, eight tiles with channels under 8 um
[[goal]]
figure = "die_area_um2"
max = 75835.0
