# each reset synchronizer's output, traced through combinational logic into registers and clock gates it does not clear

RESET_PATHS_WORK ?= build/reset_paths
RESET_PATHS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
RESET_PATHS_CASE ?= tests/cases/reset_paths

.PHONY: reset-paths reset-paths-fails

reset-paths:
	mkdir -p $(RESET_PATHS_WORK)
	python3 scripts/reset_paths.py --platform $(RESET_PATHS_PLATFORM) $(RESET_PATHS_WORK)/report.txt

# a register loaded through an AND with a reset that does not clear it must be named, and the
# counter beside it, which the same reset clears, must not
reset-paths-fails:
	rm -rf $(RESET_PATHS_WORK)/case && mkdir -p $(RESET_PATHS_WORK)/case
	python3 scripts/reset_paths.py --platform $(RESET_PATHS_PLATFORM) --design $(RESET_PATHS_CASE)/reset_case.json \
	  --sync-module reset_case_sync $(RESET_PATHS_WORK)/case/report.txt; status=$$?; \
	if [ $$status -ne 1 ]; then echo "the bad case gave exit status $$status, not 1"; exit 1; fi
	grep -Eq '^CLASS rst_clk_n > load_live : hold_q\[7:0\] \(reset_case\.sv:[0-9]+\)  flop enable$$' \
	  $(RESET_PATHS_WORK)/case/report.txt
	if grep -q count_q $(RESET_PATHS_WORK)/case/report.txt; then \
	  echo "the bad case listed count_q, which its reset clears"; exit 1; \
	fi
