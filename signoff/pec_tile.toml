include = ["signoff/pec_tile.limits.toml", "signoff/pec_tile_common.toml"]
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

# release 1.3 gives back the power that the spare flip-flops' clock took in 1.1: at most release
# 1.0's 3.0888 mW with the spares kept
[[goal]]
figure = "power_mw"
max = 3.0888
