# spare cell groups of both levels, from their routed DEFs

FLOW_HOME ?= /opt/orfs/flow
SPARES_WORK ?= $(BUILD)/checks/spares
SPARES_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
SPARES_CELL_LEF ?= $(addprefix $(SPARES_PLATFORM)/lef/asap7sc7p5t_28_,R_1x_220121a.lef L_1x_220121a.lef SL_1x_220121a.lef)
SPARES_SRAM_LEF ?= $(addprefix $(SPARES_PLATFORM)/lef/,fakeram_256x128.lef fakeram_256x64.lef)
SPARES_TILE_DEF ?= $(BUILD)/pec_tile/results/asap7/pec_tile/base/6_final.def
SPARES_CLUSTER_DEF ?= $(BUILD)/pec_cluster/6_final.def
SPARES_TILE_LEF ?= $(BUILD)/pec_cluster/tile_views/pec_tile.lef
SPARES_SHARE ?= --share-min 1.0 --share-max 2.0
SPARES_PICTURES ?= runs
SPARES_USED ?=

.PHONY: spare-cells spare-cells-fails spare-cells-eco-fails picture-spares

# name, DEF, LEFs, groups, distance in um and report
spare_run = python3 checks/spare_cells.py --name $(1) --def $(2) --lef $(3) --groups $(4) --distance $(5) \
  $(SPARES_SHARE) --report $(6)

# a change's record of the spares it uses, read at the top only, since the tile is never changed
spare_used = $(if $(SPARES_USED), --used $(SPARES_USED))

# the status and the verdict line must agree
spare_verdict = [ $$status -eq 0 ] && grep -qx "spare cells of $(1): PASS" $(2)

spare-cells:
	mkdir -p $(SPARES_WORK)
	$(call spare_run,pec_tile,$(SPARES_TILE_DEF),$(SPARES_CELL_LEF),40,15,$(SPARES_WORK)/pec_tile.txt); \
	  status=$$?; $(call spare_verdict,pec_tile,$(SPARES_WORK)/pec_tile.txt); tile=$$?; \
	$(call spare_run,pec_cluster,$(SPARES_CLUSTER_DEF),$(SPARES_CELL_LEF) $(SPARES_SRAM_LEF) $(SPARES_TILE_LEF),36,30,$(SPARES_WORK)/pec_cluster.txt)$(spare_used); \
	  status=$$?; $(call spare_verdict,pec_cluster,$(SPARES_WORK)/pec_cluster.txt) && [ $$tile -eq 0 ]

SPARES_FAULTS ?= $(SPARES_WORK)/faults
SPARES_CASE_LEF ?= $(SPARES_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# the damaged case is held to the twelve groups it keeps, so that the distance is its only fault
spare-cells-fails:
	rm -rf $(SPARES_FAULTS)
	python3 tests/cases/spare_case.py --out $(SPARES_FAULTS)/spare_case.def
	python3 tests/cases/spare_case.py --out $(SPARES_FAULTS)/bare_northeast.def --fault bare_northeast
	$(call spare_run,spare_case,$(SPARES_FAULTS)/spare_case.def,$(SPARES_CASE_LEF),16,15,$(SPARES_FAULTS)/spare_case.txt) > /dev/null; \
	  status=$$?; $(call spare_verdict,spare_case,$(SPARES_FAULTS)/spare_case.txt) || \
	  { cat $(SPARES_FAULTS)/spare_case.txt; echo "the check failed a block whose groups are complete and spread"; exit 1; }
	grep -x "spare cells of spare_case: PASS" $(SPARES_FAULTS)/spare_case.txt
	if $(call spare_run,bare_northeast,$(SPARES_FAULTS)/bare_northeast.def,$(SPARES_CASE_LEF),12,15,$(SPARES_FAULTS)/bare_northeast.txt) > /dev/null; then \
	  echo "the check passed a block with no spare group in its north-east quarter"; exit 1; \
	fi
	grep "^FAIL worst register distance .* (u_core.state_r1[0-9]_c1[0-9]_reg to group g[0-9]*), limit 15 um$$" $(SPARES_FAULTS)/bare_northeast.txt
	test $$(grep -c "^FAIL" $(SPARES_FAULTS)/bare_northeast.txt) -eq 1
	grep -x "spare cells of bare_northeast: FAIL" $(SPARES_FAULTS)/bare_northeast.txt

SPARES_ECO_FAULTS ?= $(SPARES_WORK)/eco_faults

checks-fail: spare-cells-eco-fails

# two NANDs and an inverter of group g05 wired in: listed, listed with one input still tied, and one left unlisted
spare-cells-eco-fails:
	rm -rf $(SPARES_ECO_FAULTS)
	for change in used still_tied unlisted; do \
	  python3 tests/cases/spare_case.py --out $(SPARES_ECO_FAULTS)/$$change.def --change $$change \
	    --record $(SPARES_ECO_FAULTS)/$$change.json || exit 1; \
	done
	$(call spare_run,used,$(SPARES_ECO_FAULTS)/used.def,$(SPARES_CASE_LEF),16,15,$(SPARES_ECO_FAULTS)/used.txt) \
	    --used $(SPARES_ECO_FAULTS)/used.json > /dev/null; \
	  status=$$?; $(call spare_verdict,used,$(SPARES_ECO_FAULTS)/used.txt) || \
	  { cat $(SPARES_ECO_FAULTS)/used.txt; echo "the check failed a change whose spares are wired and listed"; exit 1; }
	grep -x "spares used: 3 (spare_g05_inv0, spare_g05_nand0, spare_g05_nand1), listed in $(SPARES_ECO_FAULTS)/used.json" \
	  $(SPARES_ECO_FAULTS)/used.txt
	grep -x "spares left: 205 free cells of 208, the hold cells not counted" $(SPARES_ECO_FAULTS)/used.txt
	grep "^free groups: 15 of 16, .* (not free: g05)$$" $(SPARES_ECO_FAULTS)/used.txt
	grep -x "spare cells of used: PASS" $(SPARES_ECO_FAULTS)/used.txt
	if $(call spare_run,still_tied,$(SPARES_ECO_FAULTS)/still_tied.def,$(SPARES_CASE_LEF),16,15,$(SPARES_ECO_FAULTS)/still_tied.txt) \
	    --used $(SPARES_ECO_FAULTS)/still_tied.json > /dev/null; then \
	  echo "the check passed a used NAND with an input still on its tie net"; exit 1; \
	fi
	grep -x "FAIL spare_g05_nand1 B is still on the tie net spare_g05_tie, though listed as used" $(SPARES_ECO_FAULTS)/still_tied.txt
	test $$(grep -c "^FAIL" $(SPARES_ECO_FAULTS)/still_tied.txt) -eq 1
	if $(call spare_run,unlisted,$(SPARES_ECO_FAULTS)/unlisted.def,$(SPARES_CASE_LEF),16,15,$(SPARES_ECO_FAULTS)/unlisted.txt) \
	    --used $(SPARES_ECO_FAULTS)/unlisted.json > /dev/null; then \
	  echo "the check passed an inverter in use that the record leaves out"; exit 1; \
	fi
	grep -x "FAIL spare_g05_inv0 is in use but not listed as used" $(SPARES_ECO_FAULTS)/unlisted.txt
	grep -x "spare cells of unlisted: FAIL" $(SPARES_ECO_FAULTS)/unlisted.txt
	python3 -c "import json, sys; r = json.load(open(sys.argv[1])); \
	  r['gates'] = [{'instance': 'spare_g05_nand1', 'pins': {'A': 'x', 'B': '0'}}]; \
	  json.dump(r, open(sys.argv[2], 'w'))" $(SPARES_ECO_FAULTS)/still_tied.json $(SPARES_ECO_FAULTS)/tied_low.json
	$(call spare_run,tied_low,$(SPARES_ECO_FAULTS)/still_tied.def,$(SPARES_CASE_LEF),16,15,$(SPARES_ECO_FAULTS)/tied_low.txt) \
	    --used $(SPARES_ECO_FAULTS)/tied_low.json > /dev/null; \
	  status=$$?; $(call spare_verdict,tied_low,$(SPARES_ECO_FAULTS)/tied_low.txt) || \
	  { cat $(SPARES_ECO_FAULTS)/tied_low.txt; echo "the check failed an input that the record leaves on the low tie"; exit 1; }
	if $(call spare_run,not_tied,$(SPARES_ECO_FAULTS)/used.def,$(SPARES_CASE_LEF),16,15,$(SPARES_ECO_FAULTS)/not_tied.txt) \
	    --used $(SPARES_ECO_FAULTS)/tied_low.json > /dev/null; then \
	  echo "the check passed an input that the record leaves on the low tie but that is wired to a signal"; exit 1; \
	fi
	grep -E "^FAIL spare_g05_nand1 B is on \S+, not on spare_g05_tie, though listed as tied low$$" $(SPARES_ECO_FAULTS)/not_tied.txt
	echo '{"cells": []}' > $(SPARES_ECO_FAULTS)/no_list.json
	if $(call spare_run,no_list,$(SPARES_ECO_FAULTS)/used.def,$(SPARES_CASE_LEF),16,15,$(SPARES_ECO_FAULTS)/no_list.txt) \
	    --used $(SPARES_ECO_FAULTS)/no_list.json > /dev/null; then \
	  echo "the check passed a record without its list of used spares"; exit 1; \
	fi
	grep -x 'FAIL $(SPARES_ECO_FAULTS)/no_list.json: no list "used" of instance names' $(SPARES_ECO_FAULTS)/no_list.txt

# DEF, LEFs, picture, width in pixels
spare_picture = klayout -zz -r checks/spare_picture.py -rd in_def=$(1) -rd lefs="$(2)" -rd picture=$(3) -rd width=$(4)

picture-spares:
	$(call spare_picture,$(SPARES_TILE_DEF),$(SPARES_CELL_LEF),$(SPARES_PICTURES)/pec_tile_spares.png,360)
	$(call spare_picture,$(SPARES_CLUSTER_DEF),$(SPARES_CELL_LEF) $(SPARES_SRAM_LEF) $(SPARES_TILE_LEF),$(SPARES_PICTURES)/pec_cluster_spares.png,900)
