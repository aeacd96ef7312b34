# pec_cluster from its netlist through detailed placement, one laypnr session a stage

CLUSTER_FLOW := flow/pec_cluster
CLUSTER_BUILD := build/pec_cluster
CLUSTER_NETLIST ?= build/pec_cluster/synth/pec_cluster.v
CLUSTER_SDC ?= constraints/pec_cluster_func.sdc
# where the sign-off configuration reads the hardened tile
CLUSTER_TILE_VIEWS ?= build/pec_cluster/tile_views
CLUSTER_TILE_LEF ?= $(CLUSTER_TILE_VIEWS)/pec_tile.lef
CLUSTER_TILE_LIB ?= $(CLUSTER_TILE_VIEWS)/pec_tile_slow.lib
CLUSTER_THREADS ?= 4
CLUSTER_PLATFORM ?= /opt/orfs/flow/platforms/asap7

CLUSTER_ENV = PLATFORM_DIR=$(CLUSTER_PLATFORM) CLUSTER_NETLIST=$(CLUSTER_NETLIST) CLUSTER_SDC=$(CLUSTER_SDC) \
  TILE_LEF=$(CLUSTER_TILE_LEF) TILE_LIB=$(CLUSTER_TILE_LIB) RESULTS_DIR=$(CLUSTER_BUILD) REPORTS_DIR=$(CLUSTER_BUILD)/reports
CLUSTER_PNR = $(CLUSTER_ENV) laypnr -exit -no_splash -threads $(CLUSTER_THREADS)
CLUSTER_COMMON = $(CLUSTER_FLOW)/libraries.tcl $(CLUSTER_SDC) $(CLUSTER_TILE_LIB)

.PHONY: tile-views-cluster floorplan-cluster pdn-cluster gpl-cluster place-cluster picture-cluster

# views of the placed tile, one corner a session, so that the fast view keeps its own clock-to-output
CLUSTER_TILE_DB ?= build/pec_tile/results/asap7/pec_tile/base/3_place.odb
CLUSTER_TILE_SDC ?= constraints/pec_tile_func.sdc
CLUSTER_VIEW_RUN = PLATFORM_DIR=$(CLUSTER_PLATFORM) TILE_DB=$(CLUSTER_TILE_DB) TILE_SDC=$(CLUSTER_TILE_SDC) \
  TILE_VIEWS=$(CLUSTER_TILE_VIEWS) laypnr -exit -no_splash -threads $(CLUSTER_THREADS)
tile-views-cluster: $(CLUSTER_TILE_VIEWS)/pec_tile.lef $(CLUSTER_TILE_VIEWS)/pec_tile_typical.lib \
  $(CLUSTER_TILE_VIEWS)/pec_tile_fast.lib

$(CLUSTER_TILE_VIEWS)/pec_tile.lef $(CLUSTER_TILE_VIEWS)/pec_tile_slow.lib &: $(CLUSTER_FLOW)/tile_views.tcl \
    $(CLUSTER_TILE_DB) $(CLUSTER_TILE_SDC)
	mkdir -p $(CLUSTER_TILE_VIEWS) $(CLUSTER_BUILD)/logs
	CORNER=SS $(CLUSTER_VIEW_RUN) -log $(CLUSTER_BUILD)/logs/tile_views_slow.log $<

$(CLUSTER_TILE_VIEWS)/pec_tile_typical.lib: $(CLUSTER_FLOW)/tile_views.tcl $(CLUSTER_TILE_DB) $(CLUSTER_TILE_SDC)
	mkdir -p $(CLUSTER_TILE_VIEWS) $(CLUSTER_BUILD)/logs
	CORNER=TT $(CLUSTER_VIEW_RUN) -log $(CLUSTER_BUILD)/logs/tile_views_typical.log $<

$(CLUSTER_TILE_VIEWS)/pec_tile_fast.lib: $(CLUSTER_FLOW)/tile_views.tcl $(CLUSTER_TILE_DB) $(CLUSTER_TILE_SDC)
	mkdir -p $(CLUSTER_TILE_VIEWS) $(CLUSTER_BUILD)/logs
	CORNER=FF $(CLUSTER_VIEW_RUN) -log $(CLUSTER_BUILD)/logs/tile_views_fast.log $<

floorplan-cluster: $(CLUSTER_BUILD)/2_1_floorplan.odb
pdn-cluster: $(CLUSTER_BUILD)/2_3_pdn.odb
gpl-cluster: $(CLUSTER_BUILD)/3_1_global_place.odb
place-cluster: $(CLUSTER_BUILD)/3_place.def

$(CLUSTER_BUILD)/2_1_floorplan.odb: $(CLUSTER_FLOW)/floorplan.tcl $(CLUSTER_COMMON) $(CLUSTER_NETLIST) $(CLUSTER_TILE_LEF)
	mkdir -p $(CLUSTER_BUILD)/logs $(CLUSTER_BUILD)/reports
	$(CLUSTER_PNR) -log $(CLUSTER_BUILD)/logs/2_1_floorplan.log $<

$(CLUSTER_BUILD)/2_2_scan_swap.odb: $(CLUSTER_FLOW)/scan_swap.tcl $(CLUSTER_BUILD)/2_1_floorplan.odb
	$(CLUSTER_PNR) -log $(CLUSTER_BUILD)/logs/2_2_scan_swap.log $<

$(CLUSTER_BUILD)/2_3_pdn.odb: $(CLUSTER_FLOW)/pdn.tcl $(CLUSTER_BUILD)/2_2_scan_swap.odb
	$(CLUSTER_PNR) -log $(CLUSTER_BUILD)/logs/2_3_pdn.log $<

$(CLUSTER_BUILD)/3_1_global_place.odb: $(CLUSTER_FLOW)/global_place.tcl $(CLUSTER_FLOW)/scan_stitch.tcl \
    $(CLUSTER_FLOW)/budgets.tcl $(CLUSTER_BUILD)/2_3_pdn.odb
	$(CLUSTER_PNR) -log $(CLUSTER_BUILD)/logs/3_1_global_place.log $<

$(CLUSTER_BUILD)/3_place.def: $(CLUSTER_FLOW)/detail_place.tcl $(CLUSTER_BUILD)/3_1_global_place.odb
	$(CLUSTER_PNR) -log $(CLUSTER_BUILD)/logs/3_2_detail_place.log $<

# the placer's database is its own, so the picture is drawn from the DEF
picture-cluster: $(CLUSTER_BUILD)/3_place.def
	PLATFORM_DIR=$(CLUSTER_PLATFORM) TILE_LEF=$(CLUSTER_TILE_LEF) PICTURE_DEF=$< \
	  PICTURE=$(CLUSTER_BUILD)/reports/place.png klayout -zz -r $(CLUSTER_FLOW)/picture.py
