# checks of the placed tile against its floorplan and scan targets

TILE_PLACED ?= $(BUILD)/pec_tile/pec_tile_placed.def
TILE_LEF = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_,L_1x_220121a.lef R_1x_220121a.lef SL_1x_220121a.lef)

.PHONY: check-floorplan check-floorplan-fails

check-floorplan:
	python3 flow/check_floorplan.py --def $(TILE_PLACED) --config flow/pec_tile/config.mk --grade $(GRADE) --lef $(TILE_LEF)

# a pin on the wrong edge must fail the check, with that reason
check-floorplan-fails:
	@mkdir -p build/tile_pd
	@if python3 flow/check_floorplan.py --def tests/cases/tile_pin_on_wrong_edge.def \
	    --config tests/cases/tile_small.mk --lef $(TILE_LEF) > build/tile_pd/wrong_edge.txt; then \
	  echo "the check passed a pin on the wrong edge"; exit 1; \
	fi
	grep -x "FAIL pin mb_n_in_valid is on the south edge, planned north" build/tile_pd/wrong_edge.txt

# cells grown past the utilization window must fail the check, for that reason alone
.PHONY: check-floorplan-grown-fails
check-floorplan-grown-fails:
	@mkdir -p build/tile_pd
	@if python3 flow/check_floorplan.py --def tests/cases/tile_cells_grown.def \
	    --config tests/cases/tile_small.mk --lef $(TILE_LEF) > build/tile_pd/cells_grown.txt; then \
	  echo "the check passed cells at 65.6% of the core"; exit 1; \
	fi
	grep -x "FAIL utilization 65.6% is outside 59 to 64%" build/tile_pd/cells_grown.txt
	@if grep "^FAIL" build/tile_pd/cells_grown.txt | grep -vx "FAIL utilization 65.6% is outside 59 to 64%"; then \
	  echo "the grown cells are blamed on another item as well"; exit 1; \
	fi

# the cluster's supply feed points, where the chip's bumps land on the routed M9 straps
.PHONY: bumps-cluster
bumps-cluster: $(CLUSTER_BUILD)/6_final.def
	python3 scripts/bump_sources.py --def $< --out signoff/pec_cluster_bumps.toml

# The cluster's pin places, from the abstract that the chip's floorplan was made with: release
# 1.2's, which make views writes at dc4c96c (its checksum is in flow/views/release_1_2_lef.sha256).
# The floorplan places every signal pin from the map and stops on any pin that differs from it.
PIN_MAP_LEF ?= build/views/pec_cluster.lef
.PHONY: pin-map-cluster
pin-map-cluster:
	sed 's| build/views/pec_cluster.lef| $(PIN_MAP_LEF)|' flow/views/release_1_2_lef.sha256 | sha256sum --check --strict
	python3 scripts/pin_map.py $(PIN_MAP_LEF) --macro pec_cluster \
	  --source "release 1.2's abstract of pec_cluster (make views on dc4c96c)" --output flow/pec_cluster/pins.tsv
