# layout of the tile: OpenROAD-flow-scripts with laypnr as its OpenROAD, on the netlist of gatesyn

FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= /usr/local/bin/openroad
TILE_THREADS ?= 8

TILE_SYNTH ?= $(BUILD)/pec_tile/synth
TILE_NETLIST ?= $(TILE_SYNTH)/pec_tile.v
TILE_SDC ?= constraints/$(TILE_LEVEL)_func.sdc
TILE_WORK = $(CURDIR)/$(BUILD)/pec_tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/pec_tile/base
TILE_LOGS = $(TILE_WORK)/logs/asap7/pec_tile/base
TILE_FLOW = $(CURDIR)/flow/pec_tile
TILE_PLACED ?= $(BUILD)/pec_tile/pec_tile_placed.def

# the netlist is copied in as the flow's synthesis result, and -o keeps the flow from running yosys
# the flow's makefile runs one stage at a time, because under -j it asks for a
# stage's constraints file before the rule that writes it as a side file has run
tile_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TILE_FLOW)/$(1) WORK_HOME=$(TILE_WORK) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TILE_THREADS) TILE_GRADE=$(GRADE) \
	TILE_NETLIST=$(abspath $(TILE_NETLIST)) TILE_SDC=$(abspath $(TILE_SDC)) \
	-o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc
TILE_ORFS = $(call tile_orfs,config.mk)

# each stage database that is older than its own scripts is removed, so the flow restarts there
TILE_STAGES = \
	1_synth:$(TILE_RESULTS)/1_2_yosys.v,$(TILE_RESULTS)/1_2_yosys.sdc,$(TILE_FLOW)/config.mk \
	2_1_floorplan:$(TILE_FLOW)/floorplan.tcl,$(TILE_FLOW)/scan_swap.tcl \
	2_4_floorplan_pdn:$(TILE_FLOW)/pdn.tcl \
	3_2_place_iop:$(TILE_FLOW)/pins.tcl \
	3_3_place_gp:$(TILE_FLOW)/global_place.tcl,$(TILE_FLOW)/scan_stitch.tcl,$(TILE_FLOW)/check_setup.tcl,$(TILE_FLOW)/spares.tcl,$(CURDIR)/flow/spares.tcl \
	3_5_place_dp:$(TILE_FLOW)/write_placed.tcl

.PHONY: tile-stale gpl-tile place-tile report-tile picture-tile

# the netlist and constraints are copied in when their contents differ, whatever their dates
tile-stale: $(TILE_NETLIST) $(TILE_SDC)
	@mkdir -p $(TILE_RESULTS)
	@cmp -s $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v || cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	@cmp -s $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc || cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	@for stage in $(TILE_STAGES); do \
	  database=$(TILE_RESULTS)/$${stage%%:*}.odb; \
	  for script in $$(echo $${stage#*:} | tr , ' '); do \
	    if [ -f $$database ] && [ $$script -nt $$database ]; then \
	      echo "$$script changed: $$database is redone"; rm -f $$database; \
	    fi; \
	  done; \
	done

# read_sdc only warns of a name that matches nothing (STA-0349 to STA-0366) or an empty list (STA-047x)
gpl-tile: tile-stale
	$(TILE_ORFS) $(TILE_RESULTS)/3_3_place_gp.odb
	@test -f $(TILE_LOGS)/1_synth.log || { echo "no log of the stage that reads the constraints"; exit 1; }
	@if grep -E 'STA-03(49|51|61|63|66)|STA-047[0-9]' $(TILE_LOGS)/1_synth.log; then \
	  echo "constraints name objects that the tile does not have"; exit 1; \
	fi

place-tile: gpl-tile
	$(TILE_ORFS) place
	cp $(TILE_RESULTS)/3_place.def $(TILE_PLACED)

report-tile:
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_FLOW)/report_place.tcl RUN_LOG_NAME_STEM=3_report_place

# laypnr draws no picture, so openroad draws one from the DEF
picture-tile:
	QT_QPA_PLATFORM=offscreen TILE_PLACED=$(TILE_PLACED) TILE_PICTURE=$(TILE_WORK)/pec_tile_placed.png \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(OPENROAD) -no_init -exit -gui $(TILE_FLOW)/picture.tcl

# the stages from the clock tree on read settings of their own beside the placement's
TILE_LATE = $(call tile_orfs,config_route.mk)
TILE_VIEWS ?= $(BUILD)/pec_cluster/tile_views
TILE_SIGNOFF ?= $(BUILD)/signoff/$(TILE_LEVEL)
TILE_ROUTED_PICTURE ?= $(TILE_WORK)/pec_tile_routed.png

# a stage's database is removed, and the flow restarts there, when the checksums of its own inputs
# differ from those it was built with; a failed stage leaves the new sums behind, so it is redone
tile_inputs = sha1sum $(2) > $(TILE_RESULTS)/$(1).sums.new; \
	if ! cmp -s $(TILE_RESULTS)/$(1).sums.new $(TILE_RESULTS)/$(1).sums; then \
	  echo "inputs of $(1) changed: it is redone"; rm -f $(3); fi
tile_built = mv $(TILE_RESULTS)/$(1).sums.new $(TILE_RESULTS)/$(1).sums

TILE_CTS_INPUTS = $(TILE_FLOW)/config_route.mk $(TILE_FLOW)/cts.mk $(TILE_FLOW)/clock_tree.tcl $(TILE_FLOW)/clock_repair.tcl \
  $(TILE_FLOW)/port_clocks.tcl $(TILE_FLOW)/grade_$(GRADE).mk \
  flow/spares.tcl
TILE_ROUTE_INPUTS = $(TILE_FLOW)/route.mk $(TILE_FLOW)/global_route.tcl
TILE_FINISH_INPUTS = $(TILE_FLOW)/report_route.tcl
TILE_VIEW_INPUTS = $(TILE_FLOW)/views.tcl $(TILE_SDC) $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef
TILE_VIEW_FILES = $(addprefix $(TILE_VIEWS)/,pec_tile.lef pec_tile_slow.lib pec_tile_typical.lib pec_tile_fast.lib)

.PHONY: cts-tile route-tile gds-tile views-tile signoff-tile picture-route-tile

cts-tile: place-tile
	@$(call tile_inputs,4_1_cts,$(TILE_CTS_INPUTS),$(TILE_RESULTS)/4_1_cts.odb)
	$(TILE_LATE) cts
	@$(call tile_built,4_1_cts)

route-tile: cts-tile
	@$(call tile_inputs,5_1_grt,$(TILE_ROUTE_INPUTS),$(TILE_RESULTS)/5_1_grt.odb)
	$(TILE_LATE) route
	@$(call tile_built,5_1_grt)

# the flow's own finish merges the GDS on every call, so the merge is called only for a new DEF
gds-tile: route-tile
	@$(call tile_inputs,6_report,$(TILE_FINISH_INPUTS),$(TILE_LOGS)/6_report.log)
	$(TILE_LATE) $(TILE_LOGS)/6_report.log $(TILE_RESULTS)/6_final.sdc
	@$(call tile_built,6_report)
	@$(call tile_inputs,6_final_gds,$(TILE_RESULTS)/6_final.def,$(TILE_RESULTS)/6_final.gds)
	@test -f $(TILE_RESULTS)/6_final.gds || $(TILE_LATE) do-gds
	@$(call tile_built,6_final_gds)

# one laypnr session a corner, each from constraints without drivers
views-tile: gds-tile
	@$(call tile_inputs,7_views,$(TILE_VIEW_INPUTS),$(TILE_VIEW_FILES))
	@if ! ls $(TILE_VIEW_FILES) > /dev/null 2>&1; then \
	  for corner in SS TT FF; do \
	    $(TILE_LATE) run RUN_SCRIPT=$(TILE_FLOW)/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	      VIEW_CORNER=$$corner TILE_VIEWS=$(abspath $(TILE_VIEWS)) || exit 1; \
	  done; \
	fi
	@for view in $(TILE_VIEW_FILES); do test -s $$view || { echo "$$view was not written"; exit 1; }; done
	@$(call tile_built,7_views)

signoff-tile: gds-tile
	signoff run signoff/$(TILE_LEVEL).toml $(SIGNOFF_FLAGS) --out $(TILE_SIGNOFF)

picture-route-tile: gds-tile
	QT_QPA_PLATFORM=offscreen TILE_DEF=$(TILE_RESULTS)/6_final.def TILE_PICTURE=$(TILE_ROUTED_PICTURE) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(OPENROAD) -no_init -exit -gui $(TILE_FLOW)/picture_route.tcl
