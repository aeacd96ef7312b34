# layout of the tile: OpenROAD-flow-scripts with laypnr as its OpenROAD, on the netlist of gatesyn

FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= /usr/local/bin/openroad
TILE_THREADS ?= 8

TILE_SYNTH ?= build/pec_tile/synth
TILE_NETLIST ?= $(TILE_SYNTH)/pec_tile.v
TILE_SDC ?= constraints/pec_tile_func.sdc
TILE_WORK = $(CURDIR)/build/pec_tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/pec_tile/base
TILE_LOGS = $(TILE_WORK)/logs/asap7/pec_tile/base
TILE_FLOW = $(CURDIR)/flow/pec_tile
TILE_PLACED ?= build/pec_tile/pec_tile_placed.def

# the netlist is copied in as the flow's synthesis result, and -o keeps the flow from running yosys
TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TILE_FLOW)/config.mk WORK_HOME=$(TILE_WORK) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TILE_THREADS) \
	TILE_NETLIST=$(abspath $(TILE_NETLIST)) TILE_SDC=$(abspath $(TILE_SDC)) \
	-o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

# each stage database that is older than its own scripts is removed, so the flow restarts there
TILE_STAGES = \
	1_synth:$(TILE_RESULTS)/1_2_yosys.v,$(TILE_RESULTS)/1_2_yosys.sdc,$(TILE_FLOW)/config.mk \
	2_1_floorplan:$(TILE_FLOW)/floorplan.tcl,$(TILE_FLOW)/scan_swap.tcl \
	2_4_floorplan_pdn:$(TILE_FLOW)/pdn.tcl \
	3_2_place_iop:$(TILE_FLOW)/pins.tcl \
	3_3_place_gp:$(TILE_FLOW)/global_place.tcl,$(TILE_FLOW)/scan_stitch.tcl,$(TILE_FLOW)/check_setup.tcl \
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
