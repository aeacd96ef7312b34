# the changed copy through the unchanged synthesis script



.PHONY: synth-eco

synth-eco: $(ECO_SYNTH)/pec_cluster.v

# the script reads the design description and the constraints from the folder it runs in
$(ECO_SYNTH)/pec_cluster.v: tools/synth.tcl $(ECO_SOURCE)/applied.txt $(SRAM_VIEW_FILES)
	mkdir -p $(ECO_SYNTH)
	cd $(ECO_SOURCE) && SRAM_VIEWS=$(abspath $(SRAM_VIEWS)) gatesyn $(abspath tools/synth.tcl) pec_cluster $(abspath $(ECO_SYNTH)) "" \
	  > $(abspath $(ECO_SYNTH))/synth.log 2>&1 || { tail -20 $(abspath $(ECO_SYNTH))/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001' $(ECO_SYNTH)/synth.log

# the ECO's layout stages after the cluster's final stage, each a laypnr session: the edits on the
# routed database, the patch's nets routed in a scratch session from the DEF, and the final checks
ECO_LAYERS ?= M1-M3
ECO_ENV = $(CLUSTER_ENV) ECO_RESULTS=$(ECO_RESULTS) ECO_EDITS=$(ECO_PATCH)/edits.tcl ECO_NETS=$(ECO_RESULTS)/patch_nets.txt \
  ECO_START=$(CLUSTER_BUILD)/6_final.odb ECO_LAYERS=$(ECO_LAYERS)
ECO_PNR = $(ECO_ENV) taskset -c $(CLUSTER_CPUS) laypnr -exit -no_splash -threads $(CLUSTER_THREADS)

$(ECO_RESULTS)/7_1_edit.def $(ECO_RESULTS)/patch_nets.txt &: $(CLUSTER_FLOW)/eco_edit.tcl $(ECO_PATCH)/edits.tcl \
    $(CLUSTER_BUILD)/6_final.odb
	mkdir -p $(ECO_RESULTS)/logs $(ECO_RESULTS)/reports
	$(ECO_PNR) -log $(ECO_RESULTS)/logs/7_1_edit.log $<

$(ECO_RESULTS)/7_2_scratch.def: $(CLUSTER_FLOW)/eco_route.tcl $(ECO_RESULTS)/7_1_edit.def $(CLUSTER_TILE_LEF)
	$(ECO_PNR) -log $(ECO_RESULTS)/logs/7_2_route.log $<

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.def &: $(CLUSTER_FLOW)/eco_final.tcl $(CLUSTER_LATE) \
    $(ECO_RESULTS)/7_1_edit.def $(ECO_RESULTS)/7_3_spliced.def
	$(ECO_PNR) -log $(ECO_RESULTS)/logs/7_3_final.log $<

# the ECO's stages again from the edits, with no look at the stages before them; a planted fault
# rebuilds so in a copy whose file dates say nothing
.PHONY: eco-stages
eco-stages:
	mkdir -p $(ECO_RESULTS)/logs $(ECO_RESULTS)/reports
	$(ECO_PNR) -log $(ECO_RESULTS)/logs/7_1_edit.log $(CLUSTER_FLOW)/eco_edit.tcl
	$(ECO_PNR) -log $(ECO_RESULTS)/logs/7_2_route.log $(CLUSTER_FLOW)/eco_route.tcl
	rm -f $(ECO_RESULTS)/7_3_spliced.def $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory -o $(ECO_RESULTS)/7_1_edit.def -o $(ECO_RESULTS)/7_2_scratch.def $(ECO_RESULTS)/7_3_spliced.def
	$(ECO_PNR) -log $(ECO_RESULTS)/logs/7_3_final.log $(CLUSTER_FLOW)/eco_final.tcl
	$(MAKE) --no-print-directory -o $(ECO_RESULTS)/6_final.def -o $(CLUSTER_TILE_GDS) -o $(CLUSTER_TILE_LEF) $(ECO_RESULTS)/6_final.gds

# the worst setup at SS and hold at FF into the registers that the patch changes, on the base and on the
# ECO, each a session of its own
.PHONY: eco-paths
eco-paths: $(ECO_PATCH)/patch.json $(ECO_RESULTS)/6_final.odb
	python3 -c "import json; print('\n'.join(json.load(open('$(ECO_PATCH)/patch.json'))['registers']))" \
	  > $(ECO_RESULTS)/reports/eco_registers.txt
	for level in base eco; do \
	  db=$$( [ $$level = base ] && echo $(CLUSTER_BUILD)/6_final.odb || echo $(ECO_RESULTS)/6_final.odb ); \
	  $(ECO_ENV) PATHS_DB=$$db PATHS_REGISTERS=$(ECO_RESULTS)/reports/eco_registers.txt taskset -c $(CLUSTER_CPUS) \
	    laypnr -exit -no_splash -threads $(CLUSTER_THREADS) -log $(ECO_RESULTS)/logs/paths_$$level.log \
	    $(CLUSTER_FLOW)/eco_paths.tcl > /dev/null || { tail -5 $(ECO_RESULTS)/logs/paths_$$level.log; exit 1; }; \
	  grep ' slack ' $(ECO_RESULTS)/logs/paths_$$level.log | sed "s/^/$$level /" || exit 1; \
	done | tee $(ECO_RESULTS)/reports/eco_paths.txt
	test $$(grep -c ' slack ' $(ECO_RESULTS)/reports/eco_paths.txt) -eq $$((4 * $$(wc -l < $(ECO_RESULTS)/reports/eco_registers.txt))) \
	  || { echo "FAIL a path of the patched registers is missing"; exit 1; }
