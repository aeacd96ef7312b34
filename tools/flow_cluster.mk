# pec_cluster from its netlist to GDS, one laypnr session a stage, each from the database of the stage before

CLUSTER_FLOW := flow/pec_cluster
CLUSTER_BUILD := $(BUILD)/pec_cluster
CLUSTER_NETLIST ?= $(BUILD)/pec_cluster/synth/pec_cluster.v
CLUSTER_SDC ?= constraints/$(CLUSTER_LEVEL)_func.sdc
# where the sign-off configuration reads the hardened tile
CLUSTER_TILE_VIEWS ?= $(BUILD)/pec_cluster/tile_views
CLUSTER_TILE_LEF ?= $(CLUSTER_TILE_VIEWS)/pec_tile.lef
CLUSTER_TILE_LIB ?= $(CLUSTER_TILE_VIEWS)/pec_tile_slow.lib
CLUSTER_TILE_FAST_LIB ?= $(CLUSTER_TILE_VIEWS)/pec_tile_fast.lib
CLUSTER_THREADS ?= 4
CLUSTER_CPUS ?= 0-$(shell echo $$(($(CLUSTER_THREADS) - 1)))
CLUSTER_PLATFORM ?= /opt/orfs/flow/platforms/asap7

CLUSTER_ENV = PLATFORM_DIR=$(CLUSTER_PLATFORM) CLUSTER_NETLIST=$(CLUSTER_NETLIST) CLUSTER_SDC=$(CLUSTER_SDC) \
  TILE_LEF=$(CLUSTER_TILE_LEF) TILE_LIB=$(CLUSTER_TILE_LIB) TILE_FAST_LIB=$(CLUSTER_TILE_FAST_LIB) \
  RESULTS_DIR=$(CLUSTER_BUILD) REPORTS_DIR=$(CLUSTER_BUILD)/reports PNR_SETTINGS=tools/cluster_pnr.tcl \
  SRAM_VIEWS=$(SRAM_VIEWS)
CLUSTER_PNR = $(CLUSTER_ENV) taskset -c $(CLUSTER_CPUS) laypnr -exit -no_splash -threads $(CLUSTER_THREADS)
CLUSTER_COMMON = $(CLUSTER_FLOW)/libraries.tcl $(CLUSTER_SDC) $(CLUSTER_TILE_LIB) $(SRAM_VIEW_FILES)
# the stages after placement load the slow and the fast corner
CLUSTER_LATE = $(CLUSTER_FLOW)/corners.tcl $(CLUSTER_FLOW)/budgets.tcl $(CLUSTER_SDC) $(CLUSTER_TILE_LIB) $(CLUSTER_TILE_FAST_LIB) \
  $(SRAM_VIEW_FILES) \
  tools/cluster_pnr.tcl

.PHONY: tile-views-cluster floorplan-cluster pdn-cluster gpl-cluster place-cluster picture-cluster \
  cts-cluster route-cluster gds-cluster signoff-cluster picture-route-cluster

# Views of the tile, one corner a session, so that the fast view keeps its own clock-to-output. Once
# the tile is routed its own target writes them from the routed database, and the placed tile's
# rules below stand back, so that the two never write the same files.
CLUSTER_TILE_DB ?= $(BUILD)/pec_tile/results/asap7/pec_tile/base/3_place.odb
CLUSTER_TILE_ROUTED ?= $(BUILD)/pec_tile/results/asap7/pec_tile/base/6_final.odb
CLUSTER_TILE_SDC ?= constraints/$(TILE_LEVEL)_func.sdc
CLUSTER_TILE_VIEW_FILES = $(CLUSTER_TILE_VIEWS)/pec_tile.lef $(CLUSTER_TILE_VIEWS)/pec_tile_slow.lib \
  $(CLUSTER_TILE_VIEWS)/pec_tile_typical.lib $(CLUSTER_TILE_VIEWS)/pec_tile_fast.lib
CLUSTER_VIEW_RUN = PLATFORM_DIR=$(CLUSTER_PLATFORM) TILE_DB=$(CLUSTER_TILE_DB) TILE_SDC=$(CLUSTER_TILE_SDC) \
  TILE_VIEWS=$(CLUSTER_TILE_VIEWS) laypnr -exit -no_splash -threads $(CLUSTER_THREADS)
tile-views-cluster: $(CLUSTER_TILE_VIEW_FILES)

ifneq ($(wildcard $(CLUSTER_TILE_ROUTED)),)
$(CLUSTER_TILE_VIEW_FILES) &: $(CLUSTER_TILE_ROUTED)
	$(MAKE) --no-print-directory views-tile TILE_VIEWS=$(CLUSTER_TILE_VIEWS)
else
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
endif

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

$(CLUSTER_BUILD)/3_1_spares.odb: $(CLUSTER_FLOW)/spares.tcl flow/spares.tcl $(CLUSTER_BUILD)/3_1_global_place.odb
	$(CLUSTER_PNR) -log $(CLUSTER_BUILD)/logs/3_1_spares.log $<

$(CLUSTER_BUILD)/3_place.def $(CLUSTER_BUILD)/3_2_detail_place.odb &: $(CLUSTER_FLOW)/detail_place.tcl \
    $(CLUSTER_BUILD)/3_1_spares.odb
	$(CLUSTER_PNR) -log $(CLUSTER_BUILD)/logs/3_2_detail_place.log $<

cts-cluster: $(CLUSTER_BUILD)/4_cts.odb
route-cluster: $(CLUSTER_BUILD)/5_route.odb
gds-cluster: $(CLUSTER_BUILD)/6_final.gds

$(CLUSTER_BUILD)/4_cts.odb: $(CLUSTER_FLOW)/clock_tree.tcl $(CLUSTER_FLOW)/report_clock.tcl flow/spares.tcl $(CLUSTER_LATE) \
    $(CLUSTER_BUILD)/3_2_detail_place.odb
	$(CLUSTER_PNR) -log $(CLUSTER_BUILD)/logs/4_cts.log $<

$(CLUSTER_BUILD)/5_route.odb: $(CLUSTER_FLOW)/route.tcl $(CLUSTER_LATE) $(CLUSTER_BUILD)/4_cts.odb
	$(CLUSTER_PNR) -log $(CLUSTER_BUILD)/logs/5_route.log $<

$(CLUSTER_BUILD)/6_final.def $(CLUSTER_BUILD)/6_final.v &: $(CLUSTER_FLOW)/final.tcl $(CLUSTER_FLOW)/report_clock.tcl \
    $(CLUSTER_LATE) $(CLUSTER_BUILD)/5_route.odb
	$(CLUSTER_PNR) -log $(CLUSTER_BUILD)/logs/6_final.log $<

# the GDS merge runs in KLayout with the flow's own merge script, which replaces each cell of the DEF
# by its layout: the kit's cells, the routed tile, and nothing for the SRAMs, which have no layout
CLUSTER_TILE_GDS ?= $(BUILD)/pec_tile/results/asap7/pec_tile/base/6_final.gds
CLUSTER_LEFS = $(CLUSTER_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CLUSTER_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CLUSTER_PLATFORM)/lef/fakeram_256x128.lef $(CLUSTER_PLATFORM)/lef/fakeram_256x64.lef $(CLUSTER_TILE_LEF)
CLUSTER_GDS_CELLS = $(foreach vt,R L SL,$(CLUSTER_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(CLUSTER_TILE_GDS)

$(CLUSTER_BUILD)/6_final.gds: $(CLUSTER_BUILD)/6_final.def $(CLUSTER_TILE_GDS) $(CLUSTER_TILE_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(CLUSTER_PLATFORM)/KLayout/asap7.lyt \
	  --output $(CLUSTER_BUILD)/klayout.lyt --lef-files $(CLUSTER_LEFS) --reference-dir $(CLUSTER_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=pec_cluster -rd in_def=$< \
	  -rd in_files="$(CLUSTER_GDS_CELLS)" -rd seal_file="" -rd out_file=$(CLUSTER_BUILD)/6_final_part.gds \
	  -rd tech_file=$(CLUSTER_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(CLUSTER_BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(CLUSTER_BUILD)/logs/6_gds.log; exit 1; }
	mv $(CLUSTER_BUILD)/6_final_part.gds $@

# one whole run: it reads the files named in the configuration, from the default build
CLUSTER_SIGNOFF ?= $(BUILD)/signoff/$(CLUSTER_LEVEL)
signoff-cluster: gds-cluster
	signoff run signoff/$(CLUSTER_LEVEL).toml $(SIGNOFF_FLAGS) --out $(CLUSTER_SIGNOFF)

# the placer's database is its own, so the picture is drawn from the DEF
picture-cluster: $(CLUSTER_BUILD)/3_place.def
	PLATFORM_DIR=$(CLUSTER_PLATFORM) TILE_LEF=$(CLUSTER_TILE_LEF) PICTURE_DEF=$< \
	  PICTURE=$(CLUSTER_BUILD)/reports/place.png klayout -zz -r $(CLUSTER_FLOW)/picture.py

picture-route-cluster: $(CLUSTER_BUILD)/6_final.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(CLUSTER_PLATFORM) TILE_LEF=$(CLUSTER_TILE_LEF) PICTURE_DEF=$< \
	  PICTURE=$(CLUSTER_BUILD)/reports/route.png openroad -no_init -exit -gui $(CLUSTER_FLOW)/picture_route.tcl
