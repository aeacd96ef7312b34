include = ["signoff/pec_cluster.limits.toml", "signoff/pec_cluster_common.toml", "signoff/pec_cluster_bumps.toml"]
design = "designs/pec_cluster.json"

[files]
synth = "build/pec_cluster/synth/pec_cluster.v"
def = "build/pec_cluster/6_final.def"
gds = "build/pec_cluster/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pec_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pec_cluster_shift.sdc"]

# the hardened tile of this grade
[[macro]]
name = "pec_tile"
lef = "build/pec_cluster/tile_views/pec_tile.lef"
gds = "build/pec_tile/results/asap7/pec_tile/base/6_final.gds"
lib = { slow = "build/pec_cluster/tile_views/pec_tile_slow.lib", typical = "build/pec_cluster/tile_views/pec_tile_typical.lib", fast = "build/pec_cluster/tile_views/pec_tile_fast.lib" }

# release 1.3: at most release 1.0's 60.3567 mW, eight tiles, six SRAMs and the top's own cells
[[goal]]
figure = "power_mw"
max = 60.3567

