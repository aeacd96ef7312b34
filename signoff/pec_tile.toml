include = "signoff/pec_tile.limits.toml"
design = "designs/pec_tile.json"

[files]
synth = "build/pec_tile/synth/pec_tile.v"
def = "build/pec_tile/results/asap7/pec_tile/base/6_final.def"
gds = "build/pec_tile/results/asap7/pec_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pec_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pec_tile_shift.sdc"]

# the cluster's SRAMs, which the tile's bench simulates around it
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement; the RTL declares the ports and ties scan_out low"

# drivers and loads that the integration sees, and the budgets of the tile ports
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "stall_req"
output_ns = [0.0, 1.105]

[[timing.port]]
name = "mb_n_full"
output_ns = [0.0, 1.105]

[[timing.port]]
name = "mb_n_out_*"
output_ns = [0.0, 1.105]

[[timing.port]]
name = "mb_n_in_*"
input_ns = [0.0, 0.37]

[[timing.port]]
name = "mb_e_full"
output_ns = [0.0, 1.105]

[[timing.port]]
name = "mb_e_out_*"
output_ns = [0.0, 1.105]

[[timing.port]]
name = "mb_e_in_*"
input_ns = [0.0, 0.37]

[[timing.port]]
name = "mb_s_full"
output_ns = [0.0, 1.105]

[[timing.port]]
name = "mb_s_out_*"
output_ns = [0.0, 1.105]

[[timing.port]]
name = "mb_s_in_*"
input_ns = [0.0, 0.37]

[[timing.port]]
name = "mb_w_full"
output_ns = [0.0, 1.105]

[[timing.port]]
name = "mb_w_out_*"
output_ns = [0.0, 1.105]

[[timing.port]]
name = "mb_w_in_*"
input_ns = [0.0, 0.37]

[[timing.port]]
name = "stall"
input_ns = [0.0, 0.7375]

[[timing.port]]
name = "busy_*"
output_ns = [0.0, 0.9475]

[[timing.port]]
name = "col_credit_*"
output_ns = [0.0, 0.9475]

[[timing.port]]
name = "col_out_valid"
output_ns = [0.0, 0.9475]

[[timing.port]]
name = "col_out_data"
output_ns = [0.0, 0.9475]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.5275]

[[timing.port]]
name = "tile_row"
input_ns = [0.0, 0.5275]

[[timing.port]]
name = "tile_col"
input_ns = [0.0, 0.5275]

[[timing.port]]
name = "bc_*"
input_ns = [0.0, 0.5275]

[[timing.port]]
name = "col_in_*"
input_ns = [0.0, 0.5275]

[[timing.port]]
name = "col_out_full"
input_ns = [0.0, 0.5275]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5275]
output_ns = [0.0, 0.9475]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# the outline stated at RTL freeze (specification, Floorplan): 79.704 x 72.090 um
[[goal]]
figure = "die_width_um"
min = 79.703
max = 79.705

[[goal]]
figure = "die_height_um"
min = 72.089
max = 72.091

# release 1.3 gives back the power that the spare flip-flops' clock took in 1.1: at most release
# 1.0's 3.0888 mW with the spares kept
[[goal]]
figure = "power_mw"
max = 3.0888
