# power of both levels by cell class and macro, and their hold buffers by the endpoint served

CENSUS_WORK ?= $(BUILD)/census
CENSUS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CENSUS_CELL_LEF ?= $(addprefix $(CENSUS_PLATFORM)/lef/asap7sc7p5t_28_,L_1x_220121a.lef R_1x_220121a.lef SL_1x_220121a.lef)
CENSUS_SRAM_LEF ?= $(addprefix $(CENSUS_PLATFORM)/lef/,fakeram_256x128.lef fakeram_256x64.lef)
CENSUS_TILE_LEF ?= $(BUILD)/pec_cluster/tile_views/pec_tile.lef
CENSUS_TILE_NETLIST ?= $(BUILD)/pec_tile/results/asap7/pec_tile/base/6_final.v
CENSUS_CLUSTER_NETLIST ?= $(BUILD)/pec_cluster/6_final.v

POWER_TILE_SIGNOFF ?= $(BUILD)/signoff/$(TILE_LEVEL)
POWER_CLUSTER_SIGNOFF ?= $(BUILD)/signoff/$(CLUSTER_LEVEL)
POWER_CLUSTER_CONFIG ?= signoff/$(CLUSTER_LEVEL).toml

ifeq ($(GRADE),900)
# four 256x64 SRAMs at 4.5 mW and two 256x128 at 7.875 mW, the stated power scaled to 900 MHz
POWER_STATED_SRAM_MW ?= 33.75

# the 900 MHz grade's bars: release 1.3's dynamic power times 900/800, its leakage, and 0.05 mW a tile
# and 0.03 mW at the top for SLVT; its hold buffers are counted without a bar
POWER_TILE_LIMITS ?= --max-mw 3.49
POWER_CLUSTER_LIMITS ?= --max-top-mw 6.05 --max-mw 68.1
HOLD_TILE_LIMITS ?=
HOLD_CLUSTER_LIMITS ?=
else
# four 256x64 SRAMs at 4 mW and two 256x128 at 7 mW, as the specification states them
POWER_STATED_SRAM_MW ?= 30

# release 1.3's bars, each release 1.0's figure: the tile's power, the top's own power and the
# cluster's, and the count and area of the top's hold buffers
POWER_TILE_LIMITS ?= --max-mw 3.0888
POWER_CLUSTER_LIMITS ?= --max-top-mw 5.4529 --max-mw 60.3567
HOLD_TILE_LIMITS ?=
HOLD_CLUSTER_LIMITS ?= --max-count 3214 --max-area 259.349
endif

.PHONY: power-split hold-census power-split-fails hold-census-fails

# name, sign-off folder, report, then any options
power_split = python3 scripts/power_split.py --name $(1) --signoff $(2) --out $(3) $(4)

# name, level, netlist, LEFs, report, then any options
hold_census = python3 scripts/hold_census.py --name $(1) --level $(2) --netlist $(3) --lef $(4) --out $(5) $(6)

# the status and the verdict line must agree
census_verdict = [ $$status -eq 0 ] && grep -qx "$(1): PASS" $(2)

power-split:
	mkdir -p $(CENSUS_WORK)
	$(call power_split,pec_tile,$(POWER_TILE_SIGNOFF),$(CENSUS_WORK)/power_pec_tile,$(POWER_TILE_LIMITS)); \
	  status=$$?; $(call census_verdict,power split of pec_tile,$(CENSUS_WORK)/power_pec_tile.txt); tile=$$?; \
	$(call power_split,pec_cluster,$(POWER_CLUSTER_SIGNOFF),$(CENSUS_WORK)/power_pec_cluster,--config $(POWER_CLUSTER_CONFIG) \
	    --tile-report $(POWER_TILE_SIGNOFF)/report.json --stated-sram-mw $(POWER_STATED_SRAM_MW) $(POWER_CLUSTER_LIMITS)); \
	  status=$$?; $(call census_verdict,power split of pec_cluster,$(CENSUS_WORK)/power_pec_cluster.txt) && [ $$tile -eq 0 ]

hold-census:
	mkdir -p $(CENSUS_WORK)
	$(call hold_census,pec_tile,tile,$(CENSUS_TILE_NETLIST),$(CENSUS_CELL_LEF),$(CENSUS_WORK)/hold_pec_tile,$(HOLD_TILE_LIMITS)); \
	  status=$$?; $(call census_verdict,hold census of pec_tile,$(CENSUS_WORK)/hold_pec_tile.txt); tile=$$?; \
	$(call hold_census,pec_cluster,top,$(CENSUS_CLUSTER_NETLIST),$(CENSUS_CELL_LEF) $(CENSUS_SRAM_LEF) $(CENSUS_TILE_LEF),$(CENSUS_WORK)/hold_pec_cluster,$(HOLD_CLUSTER_LIMITS)); \
	  status=$$?; $(call census_verdict,hold census of pec_cluster,$(CENSUS_WORK)/hold_pec_cluster.txt) && [ $$tile -eq 0 ]

CENSUS_FAULTS ?= $(CENSUS_WORK)/faults
POWER_CASE = tests/cases/power_split_cluster
POWER_CASE_OPTIONS = --config tests/cases/power_split_config.toml --tile-report tests/cases/power_split_tile.json

# case name, sign-off folder, options, expected FAIL line
power_split_fault = if $(call power_split,$(1),$(2),$(CENSUS_FAULTS)/$(1),$(3)) > /dev/null; then \
	  echo "the power split passed the case $(1)"; exit 1; \
	fi; \
	grep -x "FAIL $(4)" $(CENSUS_FAULTS)/$(1).txt && test $$(grep -c "^FAIL" $(CENSUS_FAULTS)/$(1).txt) -eq 1 && \
	  grep -qx "power split of $(1): FAIL" $(CENSUS_FAULTS)/$(1).txt

# a case that adds up and one 0.37% off must pass, while a short line, power_mw 0.87% above the
# rows, either limit, a tile figure 0.02 mW off the one counted and a missing clock listing must fail
power-split-fails:
	rm -rf $(CENSUS_FAULTS)/power_* && mkdir -p $(CENSUS_FAULTS)
	$(call power_split,power_good,$(POWER_CASE),$(CENSUS_FAULTS)/power_good,$(POWER_CASE_OPTIONS) --max-top-mw 1.5 --max-mw 12) \
	  > /dev/null; status=$$?; $(call census_verdict,power split of power_good,$(CENSUS_FAULTS)/power_good.txt) || \
	  { cat $(CENSUS_FAULTS)/power_good.txt; echo "the power split failed a case whose rows add up"; exit 1; }
	grep -x "rows: 11.4370 mW, report.json power_mw: 11.4370 mW" $(CENSUS_FAULTS)/power_good.txt
	cp -r $(POWER_CASE) $(CENSUS_FAULTS)/power_short
	sed -i '/^hold1\t/s/\t[^\t]*\t[^\t]*$$//' $(CENSUS_FAULTS)/power_short/power/instances.tsv
	$(call power_split_fault,power_short,$(CENSUS_FAULTS)/power_short,$(POWER_CASE_OPTIONS),$(CENSUS_FAULTS)/power_short/power/instances.tsv line 7: 4 fields$(comma) expected 6)
	cp -r $(POWER_CASE) $(CENSUS_FAULTS)/power_near
	sed -i 's/"power_mw": 11.437,/"power_mw": 11.48,/' $(CENSUS_FAULTS)/power_near/report.json
	$(call power_split,power_near,$(CENSUS_FAULTS)/power_near,$(CENSUS_FAULTS)/power_near,$(POWER_CASE_OPTIONS)) > /dev/null || \
	  { cat $(CENSUS_FAULTS)/power_near.txt; echo "the power split failed rows 0.37% off"; exit 1; }
	cp -r $(POWER_CASE) $(CENSUS_FAULTS)/power_off
	sed -i 's/"power_mw": 11.437,/"power_mw": 11.537,/' $(CENSUS_FAULTS)/power_off/report.json
	$(call power_split_fault,power_off,$(CENSUS_FAULTS)/power_off,$(POWER_CASE_OPTIONS),rows sum to 11.4370 mW$(comma) report.json gives 11.5370 mW (-0.87%$(comma) limit 0.5%))
	$(call power_split_fault,power_top_limit,$(POWER_CASE),$(POWER_CASE_OPTIONS) --max-top-mw 1.4,top's own power 1.4081 mW$(comma) limit 1.4 mW)
	$(call power_split_fault,power_total_limit,$(POWER_CASE),$(POWER_CASE_OPTIONS) --max-mw 11,total power 11.4370 mW$(comma) limit 11 mW)
	sed 's/"power_mw": 3.0,/"power_mw": 3.02,/' tests/cases/power_split_tile.json > $(CENSUS_FAULTS)/power_tile.json
	$(call power_split_fault,power_tile,$(POWER_CASE),--config tests/cases/power_split_config.toml --tile-report $(CENSUS_FAULTS)/power_tile.json,a tile counts 3.0000 mW in the cluster$(comma) its own report gives 3.0200 mW$(comma) 0.0200 mW apart (limit 0.01 mW))
	cp -r $(POWER_CASE) $(CENSUS_FAULTS)/power_missing
	rm $(CENSUS_FAULTS)/power_missing/power/clocks.log
	$(call power_split_fault,power_missing,$(CENSUS_FAULTS)/power_missing,$(POWER_CASE_OPTIONS),cannot read $(CENSUS_FAULTS)/power_missing/power/clocks.log: No such file or directory)

CENSUS_CASE_LEF = $(CENSUS_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(CENSUS_PLATFORM)/lef/fakeram_256x64.lef tests/cases/census_tile.lef

# case name, netlist, options, expected FAIL line
hold_census_fault = if $(call hold_census,$(1),top,$(2),$(CENSUS_CASE_LEF),$(CENSUS_FAULTS)/$(1),--tile-cell census_tile $(3)) > /dev/null; then \
	  echo "the hold census passed the case $(1)"; exit 1; \
	fi; \
	grep -x "FAIL $(4)" $(CENSUS_FAULTS)/$(1).txt && grep -qx "hold census of $(1): FAIL" $(CENSUS_FAULTS)/$(1).txt

# ten buffers, one or two of each class, must pass, while either limit, a buffer whose load is
# taken away (so that the census misses it) and a netlist cut short must fail
hold-census-fails:
	rm -rf $(CENSUS_FAULTS)/hold_* && mkdir -p $(CENSUS_FAULTS)
	$(call hold_census,hold_good,top,tests/cases/census_top.v,$(CENSUS_CASE_LEF),$(CENSUS_FAULTS)/hold_good,--tile-cell census_tile --max-count 10 --max-area 0.75) \
	  > /dev/null; status=$$?; $(call census_verdict,hold census of hold_good,$(CENSUS_FAULTS)/hold_good.txt) || \
	  { cat $(CENSUS_FAULTS)/hold_good.txt; echo "the hold census failed a netlist within its limits"; exit 1; }
	for row in "network input ports +2 +0.146" "other input ports +1 +0.073" "scan inputs +2 +0.146" \
	    "SRAM write data and address +1 +0.073" "tile boundary +1 +0.073" "output ports +1 +0.073" \
	    "inside the level +1 +0.073" "mixed +1 +0.073" "total +10 +0.729"; do \
	  grep -Eqx "$$row" $(CENSUS_FAULTS)/hold_good.txt || { echo "no row \"$$row\" in the census"; exit 1; }; \
	done
	$(call hold_census_fault,hold_count,tests/cases/census_top.v,--max-count 9,10 hold buffers$(comma) limit 9)
	test $$(grep -c "^FAIL" $(CENSUS_FAULTS)/hold_count.txt) -eq 1
	$(call hold_census_fault,hold_area,tests/cases/census_top.v,--max-area 0.7,hold buffer area 0.729 um2$(comma) limit 0.7 um2)
	test $$(grep -c "^FAIL" $(CENSUS_FAULTS)/hold_area.txt) -eq 1
	sed 's/\.D(n_q1_inside)/.D(n_q3)/' tests/cases/census_top.v > $(CENSUS_FAULTS)/hold_unloaded.v
	$(call hold_census_fault,hold_unloaded,$(CENSUS_FAULTS)/hold_unloaded.v,,hold9 drives no load)
	grep -x "FAIL the census classes 9 hold buffers$(comma) the netlist has 10 instances named hold\*" $(CENSUS_FAULTS)/hold_unloaded.txt
	head -n 60 tests/cases/census_top.v > $(CENSUS_FAULTS)/hold_cut.v
	$(call hold_census_fault,hold_cut,$(CENSUS_FAULTS)/hold_cut.v,,$(CENSUS_FAULTS)/hold_cut.v: the file ends inside module census_top)

checks-fail: power-split-fails hold-census-fails
