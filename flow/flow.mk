# checks of the placed tile against its floorplan and scan targets

TILE_PLACED ?= build/pec_tile/pec_tile_placed.def
TILE_LEF = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_,L_1x_220121a.lef R_1x_220121a.lef SL_1x_220121a.lef)

.PHONY: check-floorplan check-floorplan-fails

check-floorplan:
	python3 flow/check_floorplan.py --def $(TILE_PLACED) --config flow/pec_tile/config.mk --lef $(TILE_LEF)

# a pin on the wrong edge must fail the check, with that reason
check-floorplan-fails:
	@mkdir -p build/tile_pd
	@if python3 flow/check_floorplan.py --def tests/cases/tile_pin_on_wrong_edge.def \
	    --config tests/cases/tile_small.mk --lef $(TILE_LEF) > build/tile_pd/wrong_edge.txt; then \
	  echo "the check passed a pin on the wrong edge"; exit 1; \
	fi
	grep -x "FAIL pin mb_n_in_valid is on the south edge, planned north" build/tile_pd/wrong_edge.txt

# the cluster's supply feed points, where the chip's bumps land on the routed M9 straps
.PHONY: bumps-cluster
bumps-cluster: $(CLUSTER_BUILD)/6_final.def
	python3 scripts/bump_sources.py --def $< --out signoff/pec_cluster_bumps.toml
