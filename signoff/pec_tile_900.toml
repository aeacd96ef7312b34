include = ["signoff/pec_tile_900.limits.toml", "signoff/pec_tile_common.toml"]
design = "designs/pec_tile_900.json"

[files]
synth = "build/900/pec_tile/synth/pec_tile.v"
def = "build/900/pec_tile/results/asap7/pec_tile/base/6_final.def"
gds = "build/900/pec_tile/results/asap7/pec_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pec_tile_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pec_tile_900_shift.sdc"]

# drivers and loads that the integration sees, and the budgets of the tile ports at 1,111 ps
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "stall_req"
output_ns = [0.0, 0.966]

[[timing.port]]
name = "mb_n_full"
output_ns = [0.0, 0.966]

[[timing.port]]
name = "mb_n_out_*"
output_ns = [0.0, 0.966]

[[timing.port]]
name = "mb_n_in_*"
input_ns = [0.0, 0.2415]

[[timing.port]]
name = "mb_e_full"
output_ns = [0.0, 0.966]

[[timing.port]]
name = "mb_e_out_*"
output_ns = [0.0, 0.966]

[[timing.port]]
name = "mb_e_in_*"
input_ns = [0.0, 0.2415]

[[timing.port]]
name = "mb_s_full"
output_ns = [0.0, 0.966]

[[timing.port]]
name = "mb_s_out_*"
output_ns = [0.0, 0.966]

[[timing.port]]
name = "mb_s_in_*"
input_ns = [0.0, 0.2415]

[[timing.port]]
name = "mb_w_full"
output_ns = [0.0, 0.966]

[[timing.port]]
name = "mb_w_out_*"
output_ns = [0.0, 0.966]

[[timing.port]]
name = "mb_w_in_*"
input_ns = [0.0, 0.2415]

[[timing.port]]
name = "stall"
input_ns = [0.0, 0.5985]

[[timing.port]]
name = "busy_*"
output_ns = [0.0, 0.8085]

[[timing.port]]
name = "col_credit_*"
output_ns = [0.0, 0.8085]

[[timing.port]]
name = "col_out_valid"
output_ns = [0.0, 0.8085]

[[timing.port]]
name = "col_out_data"
output_ns = [0.0, 0.8085]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.3885]

[[timing.port]]
name = "tile_row"
input_ns = [0.0, 0.3885]

[[timing.port]]
name = "tile_col"
input_ns = [0.0, 0.3885]

[[timing.port]]
name = "bc_*"
input_ns = [0.0, 0.3885]

[[timing.port]]
name = "col_in_*"
input_ns = [0.0, 0.3885]

[[timing.port]]
name = "col_out_full"
input_ns = [0.0, 0.3885]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3885]
output_ns = [0.0, 0.8085]

# the 900 MHz grade's power: release 1.3's dynamic power scaled by 900/800, its leakage, and 0.05 mW
# for SLVT (specification, Power)
[[goal]]
figure = "power_mw"
max = 3.49
