# every result is rebuilt from committed files; build/ holds all outputs
-include model/model.mk
include flow/sram_views.mk
include tools/tools.mk
include tools/flow.mk
include tools/flow_cluster.mk
include tools/views.mk
include flow/flow.mk
include checks/checks.mk
include checks/eco.mk
include checks/census.mk
include eco/eco.mk
include tools/eco.mk

STEP = scripts/ci_step.sh

.PHONY: ci ci-clean cases-check model-test function-cluster function-tile early-tile early-cluster

# the checks that run on every landing, in three streams side by side
ci: ci-clean
	$(MAKE) --no-print-directory -j3 ci-function-cluster ci-function-tile ci-flow
	scripts/ci_summary.sh

.PHONY: ci-function-cluster ci-function-tile ci-flow

ci-function-cluster:
	$(STEP) function-cluster $(MAKE) --no-print-directory function-cluster

ci-function-tile:
	$(STEP) function-tile $(MAKE) --no-print-directory function-tile

ci-flow:
	$(STEP) cases-check $(MAKE) --no-print-directory cases-check
	$(STEP) model-test $(MAKE) --no-print-directory model-test
	$(STEP) xcheck $(MAKE) --no-print-directory xcheck
	$(STEP) own-checks-fail $(MAKE) --no-print-directory flat-timing-fails flat-endpoint-setup-fails flat-endpoint-hold-fails flat-shift-hold-fails clock-arrival-fails clock-insertion-fails clock-link-fails clock-neighbours-fails clock-stall-fails vt-mix-fails cluster-floorplan-fails spare-cells-fails spare-cells-eco-fails xcheck-fails eco-layers-fails eco-drc-windows-fails power-split-fails hold-census-fails
	$(STEP) place-tile $(MAKE) --no-print-directory place-tile
	$(STEP) check-floorplan $(MAKE) --no-print-directory check-floorplan
	$(STEP) check-floorplan-fails $(MAKE) --no-print-directory check-floorplan-fails
	$(STEP) equiv-tile-placed $(MAKE) --no-print-directory equiv-tile-placed
	$(STEP) early-tile $(MAKE) --no-print-directory early-tile
	$(STEP) early-cluster $(MAKE) --no-print-directory early-cluster

ci-clean:
	rm -f build/ci/results.txt

cases-check:
	python3 model/gen_cases.py --check

model-test:
	python3 -m pytest -q -p no:cacheprovider model/test_pec_model.py

function-cluster: sram-views
	signoff run signoff/pec_cluster.toml --only lock,design,bench,coverage,mutants -j 5 --out build/ci/function_cluster

function-tile:
	signoff run signoff/pec_tile.toml --only lock,design,bench,coverage,mutants -j 5 --out build/ci/function_tile

early-tile: place-tile
	signoff run signoff/pec_tile.toml --early $(TILE_PLACED) --out build/ci/early_tile

early-cluster: synth-cluster
	signoff run signoff/pec_cluster.toml --early $(CLUSTER_SYNTH)/pec_cluster.v --out build/ci/early_cluster

.PHONY: signoff

# both levels from the committed files to GDS, the sign-off command on each,
# then the project's own checks on their results, three at a time
signoff:
	$(MAKE) --no-print-directory signoff-tile
	$(MAKE) --no-print-directory signoff-cluster
	$(MAKE) --no-print-directory -k -j3 checks
