# the revision-2 testbench in poppy against release 1.1, where it must fail, and against revision 2, where it must pass

ECO_BENCH_WORK ?= $(ECO_WORK)/bench
ECO_BENCH_RUN ?= +test=apb +seed=6 +long_kernel
design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))$(2)))")
ECO_RTL = $(call design_files,designs/pec_cluster_eco.json,['files'])
ECO_BENCH_TB = $(call design_files,designs/pec_cluster_eco.json,['bench']['files'])
BASE_BENCH_TB = $(call design_files,designs/pec_cluster.json,['bench']['files'])
ECO_BENCH_OLD_RTL ?= $(CLUSTER_RTL)
ECO_BENCH_TILE_NETLIST ?= build/pec_tile/results/asap7/pec_tile/base/6_final.v
ECO_BENCH_CLUSTER_NETLIST ?= build/pec_cluster/6_final.v
ECO_BENCH_PACKAGE = $(filter %/pec_pkg.sv,$(CLUSTER_RTL))

# a run leaves NAME.log and its exit code in NAME.rc; the time limit is in seconds
eco_bench_run = timeout $(1) $(SIM) $(2) --top pec_cluster_tb $(ECO_BENCH_RUN) > $(3).log 2>&1; echo $$? > $(3).rc

ECO_BENCH_ID_LINE = apb read of ID: expected 50454302 got 50454301
ECO_BENCH_WRITE_LINE = apb write of \(ID\|STATUS\|CMDCNT\): apb_pslverr 0, expected 1

# $(2) must end with the bench's FAIL line, with the ID read and a refused write of every read-only
# register among its errors and no other error; each run in $(3) must pass
define eco_bench_verdict
	@failed=0; \
	if ! grep -q '^BENCH FAIL' $(2).log; then \
	  if grep -q '^BENCH PASS' $(2).log; then echo "the revision-2 bench passed on revision 1 in $(2).log"; \
	  else echo "no verdict of the bench in $(2).log (exit code $$(cat $(2).rc))"; tail -5 $(2).log; fi; \
	  failed=1; \
	fi; \
	grep -m1 '$(ECO_BENCH_ID_LINE)' $(2).log || { echo "no read of ID 50454301 against 50454302 in $(2).log"; failed=1; }; \
	for register in ID STATUS CMDCNT; do \
	  grep -m1 "apb write of $$register: apb_pslverr 0, expected 1" $(2).log \
	    || { echo "no write of $$register without apb_pslverr in $(2).log"; failed=1; }; \
	done; \
	errors=$$(grep -c '^ERROR' $(2).log); \
	others=$$(grep '^ERROR' $(2).log | grep -v -e '$(ECO_BENCH_ID_LINE)' -e '$(ECO_BENCH_WRITE_LINE)' | tee $(2).others | wc -l); \
	if [ $$others -ne 0 ]; then echo "$$others errors in $(2).log are not of the revision:"; head -5 $(2).others; failed=1; fi; \
	for run in $(3); do \
	  if [ "$$(cat $$run.rc)" = 0 ] && grep -q '^BENCH PASS' $$run.log; then echo "BENCH PASS in $$run.log"; \
	  else echo "not passed: $$run.log (exit code $$(cat $$run.rc))"; grep -m5 -e '^ERROR' -e '^BENCH' $$run.log; tail -3 $$run.log; failed=1; fi; \
	done; \
	if [ $$failed -eq 0 ]; then \
	  echo "$(1): PASS, the revision-2 bench failed on revision 1 with $$errors errors, each on the ID value or a read-only write, and every other run passed"; \
	else \
	  echo "$(1): FAIL"; exit 1; \
	fi
endef

.PHONY: eco-bench-rev1-fails eco-bench-netlist-rev1-fails

eco-bench-rev1-fails: $(ECO_SOURCE)/applied.txt $(SIM_CELLS)
	rm -rf $(ECO_BENCH_WORK)/rtl
	mkdir -p $(ECO_BENCH_WORK)/rtl
	$(call eco_bench_run,600,$(ECO_BENCH_OLD_RTL) $(SIM_CELLS) $(ECO_BENCH_TB),$(ECO_BENCH_WORK)/rtl/rev1)
	$(call eco_bench_run,600,$(ECO_RTL) $(SIM_CELLS) $(ECO_BENCH_TB),$(ECO_BENCH_WORK)/rtl/rev2)
	$(call eco_bench_verdict,$@,$(ECO_BENCH_WORK)/rtl/rev1,$(ECO_BENCH_WORK)/rtl/rev2)

# the routed netlists of both levels from all-X, zero delay; the release-1.1 bench must pass on them
# too, so that a failure of the gate-level run itself is not taken for the revision's
eco-bench-netlist-rev1-fails: $(ECO_SOURCE)/applied.txt $(SIM_CELLS)
	@for netlist in $(ECO_BENCH_TILE_NETLIST) $(ECO_BENCH_CLUSTER_NETLIST); do \
	  [ -s $$netlist ] || { echo "no netlist $$netlist"; echo "$@: FAIL"; exit 1; }; \
	done
	rm -rf $(ECO_BENCH_WORK)/netlist
	mkdir -p $(ECO_BENCH_WORK)/netlist
	$(call eco_bench_run,3600,$(SIM_CELLS) $(ECO_BENCH_TILE_NETLIST) $(ECO_BENCH_CLUSTER_NETLIST) $(ECO_BENCH_PACKAGE) $(ECO_BENCH_TB),$(ECO_BENCH_WORK)/netlist/rev1)
	$(call eco_bench_run,3600,$(SIM_CELLS) $(ECO_BENCH_TILE_NETLIST) $(ECO_BENCH_CLUSTER_NETLIST) $(ECO_BENCH_PACKAGE) $(BASE_BENCH_TB),$(ECO_BENCH_WORK)/netlist/rev1_base_bench)
	$(call eco_bench_run,600,$(ECO_RTL) $(SIM_CELLS) $(ECO_BENCH_TB),$(ECO_BENCH_WORK)/netlist/rev2_rtl)
	$(call eco_bench_verdict,$@,$(ECO_BENCH_WORK)/netlist/rev1,$(ECO_BENCH_WORK)/netlist/rev1_base_bench $(ECO_BENCH_WORK)/netlist/rev2_rtl)
