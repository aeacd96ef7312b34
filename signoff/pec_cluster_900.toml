include = ["signoff/pec_cluster_900.limits.toml", "signoff/pec_cluster_common.toml", "signoff/pec_cluster_bumps.toml"]
design = "designs/pec_cluster_900.json"

[files]
synth = "build/900/pec_cluster/synth/pec_cluster.v"
def = "build/900/pec_cluster/6_final.def"
gds = "build/900/pec_cluster/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pec_cluster_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pec_cluster_900_shift.sdc"]

# the hardened tile of this grade
[[macro]]
name = "pec_tile"
lef = "build/900/pec_cluster/tile_views/pec_tile.lef"
gds = "build/900/pec_tile/results/asap7/pec_tile/base/6_final.gds"
lib = { slow = "build/900/pec_cluster/tile_views/pec_tile_slow.lib", typical = "build/900/pec_cluster/tile_views/pec_tile_typical.lib", fast = "build/900/pec_cluster/tile_views/pec_tile_fast.lib" }
report = "build/900/signoff/pec_tile_900/report.json"

# the 900 MHz grade: release 1.3's dynamic power scaled by 900/800, its leakage, and 0.05 mW a tile and
# 0.03 mW at the top for SLVT (specification, Power)
[[goal]]
figure = "power_mw"
max = 68.1
