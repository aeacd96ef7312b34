# hand-off views of both levels from the routed results: laypnr writes the models and abstracts,
# openroad extracts, sta writes the constraints, and open tools read every view back

VIEWS ?= $(BUILD)/views
VIEWS_WORK ?= $(BUILD)/views-work
VIEWS_FLOW = flow/views
VIEWS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
VIEWS_JOBS ?= 4
VIEWS_TILE_RESULTS ?= $(BUILD)/pec_tile/results/asap7/pec_tile/base
VIEWS_CLUSTER_RESULTS ?= $(CLUSTER_BUILD)

# the SRAMs' Liberty at each corner: the scaled views at SS and FF, the kit's own at TT
SRAM_LIB_SLOW ?= $(SRAM_VIEWS)/fakeram_256x128_slow.lib $(SRAM_VIEWS)/fakeram_256x64_slow.lib
SRAM_LIB_TYPICAL ?= $(VIEWS_PLATFORM)/lib/NLDM/fakeram_256x128.lib $(VIEWS_PLATFORM)/lib/NLDM/fakeram_256x64.lib
SRAM_LIB_FAST ?= $(SRAM_VIEWS)/fakeram_256x128_fast.lib $(SRAM_VIEWS)/fakeram_256x64_fast.lib
SRAM_LEFS = $(VIEWS_PLATFORM)/lef/fakeram_256x128.lef $(VIEWS_PLATFORM)/lef/fakeram_256x64.lef

# one thread a session, and VIEWS_JOBS sessions side by side
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_PNR = PLATFORM_DIR=$(VIEWS_PLATFORM) laypnr -exit -no_splash -threads 1
VIEWS_ROAD = PLATFORM_DIR=$(VIEWS_PLATFORM) openroad -no_splash -no_init -exit -threads 1
VIEWS_STA = PLATFORM_DIR=$(VIEWS_PLATFORM) sta -no_splash -exit -threads 1
VIEWS_CELL_LEFS = $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(VIEWS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
VIEWS_MACROS = VIEW_MACROS_SS="$(SRAM_LIB_SLOW) $(VIEWS)/pec_tile_slow.lib" \
  VIEW_MACROS_TT="$(SRAM_LIB_TYPICAL) $(VIEWS)/pec_tile_typical.lib" \
  VIEW_MACROS_FF="$(SRAM_LIB_FAST) $(VIEWS)/pec_tile_fast.lib"
# a session with its log, whose last lines are shown when it fails
views_run = mkdir -p $(VIEWS_WORK)/logs; $(1) > $(VIEWS_WORK)/logs/$(2).log 2>&1 \
  || { tail -5 $(VIEWS_WORK)/logs/$(2).log; exit 1; }
view_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

VIEWS_TILE = $(addprefix $(VIEWS)/pec_tile,.gds .lef .v _SS.spef _FF.spef _slow.lib _typical.lib _fast.lib)
VIEWS_CLUSTER = $(addprefix $(VIEWS)/pec_cluster,.gds .lef .v _SS.spef _FF.spef _func_SS.sdc _func_FF.sdc \
  _shift_SS.sdc _shift_FF.sdc _slow.lib _typical.lib _fast.lib)
VIEWS_READ = $(addprefix $(VIEWS_WORK)/read/,pec_tile_gds pec_tile_slow pec_tile_typical pec_tile_fast pec_tile_access \
  pec_tile_SS pec_tile_FF pec_cluster_gds pec_cluster_slow pec_cluster_typical pec_cluster_fast pec_cluster_access \
  pec_cluster_func_SS pec_cluster_func_FF pec_cluster_shift_SS pec_cluster_shift_FF)

.PHONY: views-grade views-only views-fails

# the routed layouts of one grade first, then the views and their read-back; the cluster's abstract
# must equal release 1.2's in every grade, so that the chip's floorplan stays as it is
views-grade: gds-tile gds-cluster
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) views-only
	$(MAKE) --no-print-directory views-lef-same

.PHONY: views-lef-same
views-lef-same:
	sed 's| build/views/| $(VIEWS)/|' flow/views/release_1_2_lef.sha256 | sha256sum --check --strict

# the views of the routed results as they stand
views-only: $(VIEWS_TILE) $(VIEWS_CLUSTER) $(VIEWS_READ)
	@cat $(VIEWS_READ)
	@ls -l $(VIEWS_TILE) $(VIEWS_CLUSTER)

# A copy of each level's results, taken again only where they differ, so that
# every view comes from one run even when the flow writes new results
# meanwhile. The results are no prerequisite: make would then rebuild the
# layout whenever one of its own inputs is newer, which is the job of views.
VIEWS_TILE_COPY = $(VIEWS_WORK)/pec_tile/6_final.odb $(VIEWS_WORK)/pec_tile/6_final.def $(VIEWS)/pec_tile.v \
  $(VIEWS)/pec_tile.gds
VIEWS_CLUSTER_COPY = $(VIEWS_WORK)/pec_cluster/6_final.odb $(VIEWS_WORK)/pec_cluster/6_final.def \
  $(VIEWS_WORK)/pec_cluster/6_final.v $(VIEWS)/pec_cluster.gds
views_copy = for pair in $(1); do \
    from=$${pair%%:*}; to=$${pair\#*:}; mkdir -p $$(dirname $$to); \
    test -s $$from || { echo "$$from is missing"; exit 1; }; \
    cmp -s $$from $$to || { echo "copy $$from"; cp $$from $$to; }; \
  done

.PHONY: views-copy
$(VIEWS_TILE_COPY) &: views-copy
	@$(call views_copy,$(foreach file,odb def,$(VIEWS_TILE_RESULTS)/6_final.$(file):$(VIEWS_WORK)/pec_tile/6_final.$(file)) \
	  $(VIEWS_TILE_RESULTS)/6_final.v:$(VIEWS)/pec_tile.v $(VIEWS_TILE_RESULTS)/6_final.gds:$(VIEWS)/pec_tile.gds)

$(VIEWS_CLUSTER_COPY) &: views-copy
	@$(call views_copy,$(foreach file,odb def v,$(VIEWS_CLUSTER_RESULTS)/6_final.$(file):$(VIEWS_WORK)/pec_cluster/6_final.$(file)) \
	  $(VIEWS_CLUSTER_RESULTS)/6_final.gds:$(VIEWS)/pec_cluster.gds)

# the cluster's netlist holds the tile's module too
$(VIEWS)/pec_cluster.v: $(VIEWS)/pec_tile.v $(VIEWS_WORK)/pec_cluster/6_final.v
	cat $^ > $@

$(VIEWS)/%.lef: $(VIEWS_FLOW)/abstract.tcl $(VIEWS_FLOW)/pin_plan.tcl $(VIEWS_WORK)/%/6_final.odb
	$(call views_run,VIEW_DB=$(VIEWS_WORK)/$*/6_final.odb VIEW_LEF=$@ $(VIEWS_PNR) $<,$*_lef)

# one extraction serves every corner, as at sign-off
$(VIEWS)/pec_tile_SS.spef $(VIEWS)/pec_tile_FF.spef &: $(VIEWS_FLOW)/extract.tcl $(VIEWS_WORK)/pec_tile/6_final.def
	$(call views_run,VIEW_LEFS="$(VIEWS_CELL_LEFS)" VIEW_DEF=$(VIEWS_WORK)/pec_tile/6_final.def \
	  VIEW_SPEF=$(VIEWS)/pec_tile_SS.spef $(VIEWS_ROAD) $<,pec_tile_spef)
	cp $(VIEWS)/pec_tile_SS.spef $(VIEWS)/pec_tile_FF.spef

$(VIEWS)/pec_cluster_SS.spef $(VIEWS)/pec_cluster_FF.spef &: $(VIEWS_FLOW)/extract.tcl \
    $(VIEWS_WORK)/pec_cluster/6_final.def $(VIEWS)/pec_tile.lef
	$(call views_run,VIEW_LEFS="$(VIEWS_CELL_LEFS) $(SRAM_LEFS) $(VIEWS)/pec_tile.lef" \
	  VIEW_DEF=$(VIEWS_WORK)/pec_cluster/6_final.def VIEW_SPEF=$(VIEWS)/pec_cluster_SS.spef $(VIEWS_ROAD) $<,pec_cluster_spef)
	cp $(VIEWS)/pec_cluster_SS.spef $(VIEWS)/pec_cluster_FF.spef

# Liberty models, one corner a session
VIEWS_MODEL = $(VIEWS_FLOW)/model.tcl $(VIEWS_FLOW)/libraries.tcl $(VIEWS_FLOW)/timing.tcl

$(VIEWS)/pec_tile_%.lib: $(VIEWS_MODEL) $(VIEWS_WORK)/pec_tile/6_final.odb $(VIEWS)/pec_tile_SS.spef \
    $(TILE_SDC)
	$(call views_run,VIEW_CORNER=$(call view_corner,$*) VIEW_DB=$(VIEWS_WORK)/pec_tile/6_final.odb \
	  VIEW_SPEF=$(VIEWS)/pec_tile_SS.spef VIEW_SDC=$(TILE_SDC) VIEW_TOP=pec_tile VIEW_LIB=$@ \
	  VIEW_WORK=$(VIEWS_WORK) $(VIEWS_PNR) $<,pec_tile_$*)

$(VIEWS)/pec_cluster_%.lib: $(VIEWS_MODEL) $(VIEWS_WORK)/pec_cluster/6_final.odb $(VIEWS)/pec_cluster_SS.spef \
    $(CLUSTER_SDC) $(VIEWS)/pec_tile_%.lib $(SRAM_LIB_SLOW) $(SRAM_LIB_TYPICAL) $(SRAM_LIB_FAST)
	$(call views_run,VIEW_CORNER=$(call view_corner,$*) VIEW_DB=$(VIEWS_WORK)/pec_cluster/6_final.odb \
	  VIEW_SPEF=$(VIEWS)/pec_cluster_SS.spef VIEW_SDC=$(CLUSTER_SDC) VIEW_TOP=pec_cluster \
	  VIEW_LIB=$@ VIEW_WORK=$(VIEWS_WORK) $(VIEWS_MACROS) $(VIEWS_PNR) $<,pec_cluster_$*)

# Constraints of each mode at SS and at FF, each resolved from its own
# corner's clock arrivals by the timer that sign-off uses: laypnr's timer chose
# other reference registers and read some pclk paths 10 ps apart from it. The
# slacks at the ports go to the read-back.
VIEWS_SDC = $(VIEWS_FLOW)/constraints.tcl $(VIEWS_FLOW)/libraries.tcl $(VIEWS_FLOW)/timing.tcl $(VIEWS)/pec_cluster.v
views_sdc = $(call views_run,VIEW_CORNER=$(1) VIEW_MODE=$(2) VIEW_NETLIST=$(VIEWS)/pec_cluster.v \
  VIEW_SPEF=$(VIEWS)/pec_cluster_$(1).spef VIEW_SDC=constraints/$(CLUSTER_LEVEL)_$(2).sdc VIEW_OUT=$(3) \
  VIEW_WORK=$(VIEWS_WORK) $(VIEWS_MACROS) $(VIEWS_STA) $(VIEWS_FLOW)/constraints.tcl,pec_cluster_$(2)_$(1)_sdc)

$(VIEWS)/pec_cluster_%_SS.sdc: $(VIEWS_SDC) $(VIEWS)/pec_cluster_SS.spef constraints/$(CLUSTER_LEVEL)_%.sdc \
    $(VIEWS)/pec_tile_slow.lib $(SRAM_LIB_SLOW)
	$(call views_sdc,SS,$*,$@)

$(VIEWS)/pec_cluster_%_FF.sdc: $(VIEWS_SDC) $(VIEWS)/pec_cluster_FF.spef constraints/$(CLUSTER_LEVEL)_%.sdc \
    $(VIEWS)/pec_tile_fast.lib $(SRAM_LIB_FAST)
	$(call views_sdc,FF,$*,$@)

# read-back, each step's lines of result kept beside its log; a step without them fails
views_read = mkdir -p $(VIEWS_WORK)/read; rm -f $(VIEWS_WORK)/read/$(2); \
  if ! $(1) > $(VIEWS_WORK)/read/$(2).log 2>&1; then tail -5 $(VIEWS_WORK)/read/$(2).log; exit 1; fi; \
  grep -E '^(PASS |(abstract|models|access|netlist|parasitics|port slacks|endpoint slacks): )' $(VIEWS_WORK)/read/$(2).log \
  > $(VIEWS_WORK)/read/$(2).lines || { echo "$(2): no result in $(VIEWS_WORK)/read/$(2).log"; exit 1; }; \
  sed 's/^/$(2): /' $(VIEWS_WORK)/read/$(2).lines > $(VIEWS_WORK)/read/$(2)

$(addprefix $(VIEWS_WORK)/read/,pec_tile_gds pec_cluster_gds): $(VIEWS_WORK)/read/%_gds: scripts/views_gds.py \
    $(VIEWS)/%.gds $(VIEWS)/%.lef
	@$(call views_read,$(VIEWS_PYTHON) $< --gds $(VIEWS)/$*.gds --lef $(VIEWS)/$*.lef --top $* \
	  $(if $(filter pec_cluster,$*),--child pec_tile=8),$*_gds)

# the models one corner a session, like the timer that reads them after
VIEWS_CORNERS = slow typical fast

$(addprefix $(VIEWS_WORK)/read/pec_tile_,$(VIEWS_CORNERS)): $(VIEWS_WORK)/read/pec_tile_%: \
    $(VIEWS_FLOW)/read_model.tcl $(VIEWS_FLOW)/pin_plan.tcl $(VIEWS)/pec_tile_%.lib $(VIEWS)/pec_tile.lef
	@$(call views_read,VIEW_TOP=pec_tile VIEW_LEF=$(VIEWS)/pec_tile.lef VIEW_LIB=$(VIEWS)/pec_tile_$*.lib \
	  VIEW_CLOCKS="clk $(GRADE_PERIOD)" VIEW_WORK=$(VIEWS_WORK) $(VIEWS_ROAD) $<,pec_tile_$*)

$(addprefix $(VIEWS_WORK)/read/pec_cluster_,$(VIEWS_CORNERS)): $(VIEWS_WORK)/read/pec_cluster_%: \
    $(VIEWS_FLOW)/read_model.tcl $(VIEWS_FLOW)/pin_plan.tcl $(VIEWS)/pec_cluster_%.lib $(VIEWS)/pec_cluster.lef
	@$(call views_read,VIEW_TOP=pec_cluster VIEW_LEF=$(VIEWS)/pec_cluster.lef VIEW_LIB=$(VIEWS)/pec_cluster_$*.lib \
	  VIEW_CLOCKS="clk $(GRADE_PERIOD) pclk 5000" VIEW_WORK=$(VIEWS_WORK) $(VIEWS_ROAD) $<,pec_cluster_$*)

$(addprefix $(VIEWS_WORK)/read/,pec_tile_access pec_cluster_access): $(VIEWS_WORK)/read/%_access: \
    $(VIEWS_FLOW)/read_access.tcl $(VIEWS)/%.lef
	@$(call views_read,VIEW_TOP=$* VIEW_LEF=$(VIEWS)/$*.lef $(VIEWS_ROAD) $<,$*_access)

VIEWS_TIMING = $(VIEWS_FLOW)/read_timing.tcl $(VIEWS_FLOW)/libraries.tcl $(VIEWS_FLOW)/timing.tcl

$(addprefix $(VIEWS_WORK)/read/,pec_tile_SS pec_tile_FF): $(VIEWS_WORK)/read/pec_tile_%: $(VIEWS_TIMING) \
    $(VIEWS)/pec_tile.v $(VIEWS)/pec_tile_%.spef
	@$(call views_read,VIEW_CORNER=$* VIEW_NETLIST=$(VIEWS)/pec_tile.v VIEW_TOP=pec_tile VIEW_PERIOD=$(GRADE_PERIOD) \
	  VIEW_SPEF=$(VIEWS)/pec_tile_$*.spef $(VIEWS_STA) $<,pec_tile_$*)

# each corner's constraints against the project's own at that corner
views_read_sdc = VIEW_CORNER=$(1) VIEW_NETLIST=$(VIEWS)/pec_cluster.v VIEW_TOP=pec_cluster \
  VIEW_SPEF=$(VIEWS)/pec_cluster_$(1).spef VIEW_SDC=$(2) VIEW_BASELINE=$(3) $(VIEWS_MACROS) \
  $(VIEWS_STA) $(VIEWS_FLOW)/read_timing.tcl

$(addprefix $(VIEWS_WORK)/read/pec_cluster_,func_SS shift_SS): $(VIEWS_WORK)/read/pec_cluster_%_SS: \
    $(VIEWS_TIMING) $(VIEWS)/pec_cluster.v $(VIEWS)/pec_cluster_SS.spef $(VIEWS)/pec_cluster_%_SS.sdc \
    $(VIEWS)/pec_tile_slow.lib $(SRAM_LIB_SLOW)
	@$(call views_read,$(call views_read_sdc,SS,$(VIEWS)/pec_cluster_$*_SS.sdc,$(VIEWS_WORK)/pec_cluster_$*_SS),pec_cluster_$*_SS)

$(addprefix $(VIEWS_WORK)/read/pec_cluster_,func_FF shift_FF): $(VIEWS_WORK)/read/pec_cluster_%_FF: \
    $(VIEWS_TIMING) $(VIEWS)/pec_cluster.v $(VIEWS)/pec_cluster_FF.spef $(VIEWS)/pec_cluster_%_FF.sdc \
    $(VIEWS)/pec_tile_fast.lib $(SRAM_LIB_FAST)
	@$(call views_read,$(call views_read_sdc,FF,$(VIEWS)/pec_cluster_$*_FF.sdc,$(VIEWS_WORK)/pec_cluster_$*_FF),pec_cluster_$*_FF)

# The read-back must stop on a damaged copy of a view: an abstract whose SIZE
# no longer matches the GDS, a Liberty model cut short, and at each corner the
# constraints resolved from the other corner's clock arrivals.
VIEWS_FAILS = $(VIEWS_WORK)/fails

views-fails: scripts/views_gds.py $(VIEWS_FLOW)/read_model.tcl $(VIEWS)/pec_tile.gds $(VIEWS)/pec_tile.lef \
    $(VIEWS)/pec_tile_slow.lib $(VIEWS_TIMING) $(VIEWS)/pec_cluster_func_SS.sdc $(VIEWS)/pec_cluster_func_FF.sdc \
    $(VIEWS)/pec_tile_fast.lib $(SRAM_LIB_SLOW) $(SRAM_LIB_FAST)
	@rm -rf $(VIEWS_FAILS)
	@mkdir -p $(VIEWS_FAILS)
	@sed -E 's/^(  SIZE [0-9.]+ BY )[0-9.]+ ;/\1100.000 ;/' $(VIEWS)/pec_tile.lef > $(VIEWS_FAILS)/pec_tile.lef
	@! cmp -s $(VIEWS)/pec_tile.lef $(VIEWS_FAILS)/pec_tile.lef || { echo "the abstract's SIZE was not changed"; exit 1; }
	@if $(VIEWS_PYTHON) scripts/views_gds.py --gds $(VIEWS)/pec_tile.gds --lef $(VIEWS_FAILS)/pec_tile.lef --top pec_tile \
	    > $(VIEWS_FAILS)/size.log 2>&1; then \
	  echo "the GDS read-back passed an abstract of the wrong size"; exit 1; \
	fi
	grep -E '^FAIL pec_tile in .* spans .*, the abstract \(0,0;[0-9.]+,100\)$$' $(VIEWS_FAILS)/size.log
	@head -c 100000 $(VIEWS)/pec_tile_slow.lib > $(VIEWS_FAILS)/pec_tile_slow.lib
	@if VIEW_TOP=pec_tile VIEW_LEF=$(VIEWS)/pec_tile.lef VIEW_LIB=$(VIEWS_FAILS)/pec_tile_slow.lib VIEW_CLOCKS="clk $(GRADE_PERIOD)" \
	    VIEW_WORK=$(VIEWS_FAILS) $(VIEWS_ROAD) $(VIEWS_FLOW)/read_model.tcl > $(VIEWS_FAILS)/liberty.log 2>&1; then \
	  echo "the model read-back passed a Liberty file cut short"; exit 1; \
	fi
	grep -E 'STA-0164.*pec_tile_slow.lib line [0-9]+, syntax error' $(VIEWS_FAILS)/liberty.log
	@for pair in SS:FF FF:SS; do \
	  corner=$${pair%%:*}; other=$${pair#*:}; \
	  if $(call views_read_sdc,$$corner,$(VIEWS)/pec_cluster_func_$$other.sdc,$(VIEWS_WORK)/pec_cluster_func_$$corner) \
	      > $(VIEWS_FAILS)/func_$$corner.log 2>&1; then \
	    echo "the $$corner read-back passed the constraints resolved at $$other"; exit 1; \
	  fi; \
	  grep -E '^Error: .* (hold|setup) slack -?[0-9.]+, was -?[0-9.]+ with a reference spread' \
	    $(VIEWS_FAILS)/func_$$corner.log || exit 1; \
	done
	@echo "views-fails: every damaged view stopped its read-back"
