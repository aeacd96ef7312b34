# every result is rebuilt from committed files; build/ holds all outputs
include flow/grade.mk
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
include checks/diagnosis.mk
include checks/reset_paths.mk
include eco/eco.mk
include tools/eco.mk

STEP = scripts/ci_step.sh

.PHONY: ci ci-clean cases-check model-test function-cluster function-tile early-tile early-cluster

# the checks that run on every landing, in three streams side by side
ci: ci-clean
	$(MAKE) --no-print-directory -j4 ci-function-cluster ci-function-tile ci-flow ci-flow-900
	scripts/ci_summary.sh

.PHONY: ci-function-cluster ci-function-tile ci-flow ci-flow-900

ci-function-cluster:
	$(STEP) function-cluster $(MAKE) --no-print-directory function-cluster

ci-function-tile:
	$(STEP) function-tile $(MAKE) --no-print-directory function-tile

ci-flow:
	$(STEP) cases-check $(MAKE) --no-print-directory cases-check
	$(STEP) model-test $(MAKE) --no-print-directory model-test
	$(STEP) xcheck $(MAKE) --no-print-directory xcheck
	$(STEP) reset-paths $(MAKE) --no-print-directory reset-paths reset-paths-fails
	$(STEP) own-checks-fail $(MAKE) --no-print-directory flat-timing-fails flat-endpoint-setup-fails flat-endpoint-hold-fails flat-shift-hold-fails clock-arrival-fails clock-insertion-fails clock-link-fails clock-link-early-fails clock-neighbours-fails clock-stall-fails vt-mix-fails cluster-floorplan-fails spare-cells-fails spare-cells-eco-fails xcheck-fails eco-layers-fails eco-drc-windows-fails power-split-fails hold-census-fails grade-diagnosis-fails
	$(STEP) place-tile $(MAKE) --no-print-directory place-tile
	$(STEP) check-floorplan $(MAKE) --no-print-directory check-floorplan
	$(STEP) check-floorplan-fails $(MAKE) --no-print-directory check-floorplan-fails check-floorplan-grown-fails
	$(STEP) equiv-tile-placed $(MAKE) --no-print-directory equiv-tile-placed
	$(STEP) early-tile $(MAKE) --no-print-directory early-tile
	$(STEP) early-cluster $(MAKE) --no-print-directory early-cluster

# the 900 MHz grade's own constraints and early sign-off, in a build folder of its own
ci-flow-900:
	$(STEP) grade-constraints $(MAKE) --no-print-directory grade-constraints-check grade-constraints-fails
	$(STEP) place-tile-900 $(MAKE) --no-print-directory place-tile GRADE=900
	$(STEP) check-floorplan-900 $(MAKE) --no-print-directory check-floorplan GRADE=900
	$(STEP) early-tile-900 $(MAKE) --no-print-directory early-tile GRADE=900
	$(STEP) early-cluster-900 $(MAKE) --no-print-directory early-cluster GRADE=900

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
	signoff run signoff/$(TILE_LEVEL).toml --early $(TILE_PLACED) --out build/ci/early_$(TILE_LEVEL)

early-cluster: synth-cluster
	signoff run signoff/$(CLUSTER_LEVEL).toml --early $(CLUSTER_SYNTH)/pec_cluster.v --out build/ci/early_$(CLUSTER_LEVEL)

# each grade's constraints are written from the shared templates, and a stale one must be caught
.PHONY: grade-constraints grade-constraints-check grade-constraints-fails
grade-constraints:
	python3 scripts/grades.py

grade-constraints-check:
	python3 scripts/grades.py --check

grade-constraints-fails:
	@rm -rf build/grade_fails && mkdir -p build/grade_fails
	@cp constraints/*.sdc build/grade_fails/
	@sed -i 's/-period 1111/-period 1112/' build/grade_fails/pec_tile_900_func.sdc
	@if python3 scripts/grades.py --check --dir build/grade_fails > build/grade_fails/check.txt; then \
	  echo "the constraints check passed a stale file"; exit 1; \
	fi
	grep -x "FAIL pec_tile_900_func.sdc differs from its source and grade" build/grade_fails/check.txt

.PHONY: signoff

# both levels of each grade from the committed files to GDS, the sign-off command on each, then the
# project's own checks on their results, three at a time; the 900 MHz grade runs even when the 800 fails
.PHONY: signoff-grade views

# the views of both grades, each from its own build
views:
	$(MAKE) --no-print-directory views-grade GRADE=800
	$(MAKE) --no-print-directory views-grade GRADE=900

signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-grade GRADE=800 || status=1; \
	$(MAKE) --no-print-directory signoff-grade GRADE=900 || status=1; \
	exit $$status

signoff-grade:
	$(MAKE) --no-print-directory signoff-tile
	$(MAKE) --no-print-directory signoff-cluster
	$(MAKE) --no-print-directory -k -j3 checks
