# a metal-only change on the released cluster's routed base: its RTL and bench patches
# in eco/, the base's checksums in eco/base.sha256 and its sign-off configuration in
# signoff/pec_cluster_eco.toml

ECO_WORK ?= build/eco
ECO_SOURCE = $(ECO_WORK)/src
ECO_SYNTH ?= $(ECO_WORK)/synth
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl tb designs constraints model

.PHONY: eco-source

eco-source: $(ECO_SOURCE)/applied.txt

# a copy of the sources with the change's patches applied; the frozen files stay as they are
$(ECO_SOURCE)/applied.txt: $(ECO_PATCHES) $(RTL_SOURCES) $(wildcard tb/*.sv) designs/pec_cluster.json \
    $(wildcard constraints/*.sdc) $(wildcard model/*.py)
	@[ -n "$(ECO_PATCHES)" ] || { echo "FAIL no change: eco/ holds no patch"; exit 1; }
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	  echo $$patch >> $@.part; \
	done
	mv $@.part $@

# the start: the released routed layouts, rebuilt by the unchanged flow, must match their recorded checksums
ECO_BASE_SUMS ?= eco/base.sha256
BASE_SUM_FILES = build/pec_tile/results/asap7/pec_tile/base/6_final.def $(CLUSTER_BUILD)/6_final.def $(VIEWS)/pec_cluster.lef

.PHONY: eco-base eco-base-record
eco-base:
	@test -r $(ECO_BASE_SUMS) || { echo "FAIL no checksums of the base in $(ECO_BASE_SUMS) (make eco-base-record on the release)"; exit 1; }
	sha256sum --check $(ECO_BASE_SUMS) --ignore-missing --strict
	@test $$(sha256sum --check $(ECO_BASE_SUMS) --ignore-missing 2>/dev/null | grep -c ': OK$$') -ge 2 \
	  || { echo "FAIL the base's final DEFs are not both checked"; exit 1; }

# the checksums of the release that the next change starts from, written once from its build and views
eco-base-record:
	sha256sum $(BASE_SUM_FILES) | sed 's| $(VIEWS)/| build/views/|' > $(ECO_BASE_SUMS)
	cat $(ECO_BASE_SUMS)

# the patch: the registers whose next state differs, and the fewest spare gates that mend them
ECO_PATCH = $(ECO_WORK)/patch
# spares that the patch must not use, each with its reason
ECO_AVOIDED = $(wildcard eco/spares_avoided.txt)
ECO_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,L R SL,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib.gz))) \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
  $(SRAM_VIEWS)/fakeram_256x128_slow.lib $(SRAM_VIEWS)/fakeram_256x64_slow.lib

$(ECO_PATCH)/patch.json $(ECO_PATCH)/edits.tcl &: scripts/eco_patch.py $(ECO_AVOIDED) $(ECO_SYNTH)/pec_cluster.v $(CLUSTER_BUILD)/6_final.v \
    $(CLUSTER_BUILD)/6_final.def $(SRAM_VIEW_FILES)
	$(MAKE) --no-print-directory eco-base
	mkdir -p $(ECO_PATCH)
	python3 scripts/eco_patch.py --liberty $(ECO_LIBERTY) --boxes $(ECO_SYNTH)/reference.v.boxes \
	  --routed $(CLUSTER_BUILD)/6_final.v --new $(ECO_SYNTH)/pec_cluster.v --def $(CLUSTER_BUILD)/6_final.def \
	  $(if $(ECO_AVOIDED),--avoid $$(grep -v "^#" $(ECO_AVOIDED))) --out $(ECO_PATCH)/patch.json --tcl $(ECO_PATCH)/edits.tcl > $(ECO_PATCH)/patch.log 2>&1 \
	  || { tail -20 $(ECO_PATCH)/patch.log; exit 1; }
	grep -E "^(registers|  |PASS|spare)" $(ECO_PATCH)/patch.log

# the patch's wiring spliced into the edited layout, whose other nets keep theirs; the final stage
# takes it into the edited database and writes the final DEF from there
ECO_RESULTS ?= build/pec_cluster_eco
$(ECO_RESULTS)/7_3_spliced.def: scripts/def_splice.py $(ECO_RESULTS)/7_1_edit.def $(ECO_RESULTS)/7_2_scratch.def
	python3 scripts/def_splice.py --into $(ECO_RESULTS)/7_1_edit.def --from $(ECO_RESULTS)/7_2_scratch.def \
	  --nets $(ECO_RESULTS)/patch_nets.txt --out $@.part
	mv $@.part $@

# the GDS merge as for the base, from the ECO's DEF
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def $(CLUSTER_TILE_GDS) $(CLUSTER_TILE_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(CLUSTER_PLATFORM)/KLayout/asap7.lyt \
	  --output $(ECO_RESULTS)/klayout.lyt --lef-files $(CLUSTER_LEFS) --reference-dir $(ECO_RESULTS)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=pec_cluster -rd in_def=$< \
	  -rd in_files="$(CLUSTER_GDS_CELLS)" -rd seal_file="" -rd out_file=$(ECO_RESULTS)/6_final_part.gds \
	  -rd tech_file=$(ECO_RESULTS)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_RESULTS)/logs/6_gds.log 2>&1 || { tail -20 $(ECO_RESULTS)/logs/6_gds.log; exit 1; }
	mv $(ECO_RESULTS)/6_final_part.gds $@

.PHONY: gds-eco signoff-eco
gds-eco: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.odb

ECO_SIGNOFF ?= build/signoff/pec_cluster_eco
signoff-eco: gds-eco
	signoff run signoff/pec_cluster_eco.toml $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF)

# the layers whose shapes the change removed or added, against the base (the masks that it needs)
.PHONY: eco-layers eco-layers-fails
eco-layers: $(ECO_RESULTS)/6_final.def
	mkdir -p $(ECO_RESULTS)/reports
	python3 scripts/eco_layers.py --start $(CLUSTER_BUILD)/6_final.def --final $< > $(ECO_RESULTS)/reports/eco_layers.txt \
	  || { cat $(ECO_RESULTS)/reports/eco_layers.txt; exit 1; }
	cat $(ECO_RESULTS)/reports/eco_layers.txt

# the comparison stops on wiring that it cannot read, here a segment with a stray word in it
eco-layers-fails:
	mkdir -p $(ECO_WORK)/layers_test
	printf 'NETS 1 ;\n    - n1 ( a Y ) ( b A ) + USE SIGNAL\n      + ROUTED M2 ( 0 0 ) ( 100 * )\n      NEW M2 ( 100 0 ) VIA23 ;\nEND NETS\nSPECIALNETS 0 ;\nEND SPECIALNETS\n' > $(ECO_WORK)/layers_test/start.def
	sed 's/NEW M2 (/NEW M2 STRAY (/' $(ECO_WORK)/layers_test/start.def > $(ECO_WORK)/layers_test/bad.def
	python3 scripts/eco_layers.py --start $(ECO_WORK)/layers_test/start.def --final $(ECO_WORK)/layers_test/start.def | grep -q '^layers changed: none$$' \
	  || { echo "$@: FAIL, the good input was not read as unchanged"; exit 1; }
	if python3 scripts/eco_layers.py --start $(ECO_WORK)/layers_test/start.def --final $(ECO_WORK)/layers_test/bad.def \
	  > $(ECO_WORK)/layers_test/bad.txt; then echo "$@: FAIL, the bad input passed"; exit 1; fi
	grep -q '^FAIL .*unread wiring of n1' $(ECO_WORK)/layers_test/bad.txt || { echo "$@: FAIL, no unread-wiring message"; exit 1; }
	@echo "$@: PASS, the unreadable wiring stopped the comparison"

# the cluster's abstract written from the ECO build is the base's, byte for byte
.PHONY: eco-lef-same
eco-lef-same:
	grep ' build/views/pec_cluster.lef$$' $(ECO_BASE_SUMS) | sed 's| build/views/| $(VIEWS)/|' | sha256sum --check --strict

# the picture of the patch: its spares and its nets' old and new wiring around the APB slave
.PHONY: picture-eco
picture-eco: $(ECO_RESULTS)/6_final.def $(ECO_PATCH)/patch.json
	mkdir -p $(ECO_RESULTS)/reports
	PLATFORM_DIR=$(CLUSTER_PLATFORM) TILE_LEF=$(CLUSTER_TILE_LEF) PICTURE_DEF=$< PICTURE_BASE=$(CLUSTER_BUILD)/6_final.def \
	  PICTURE_NETS=$(ECO_RESULTS)/patch_nets.txt PICTURE_PATCH=$(ECO_PATCH)/patch.json PICTURE_AREA="0 0 75 75" \
	  PICTURE=$(ECO_RESULTS)/reports/eco.png klayout -zz -r $(CLUSTER_FLOW)/picture_eco.py

# The DRC deck draws a sample of the die's windows. The windows that the patch's nets cross (in the base or
# in the change) were each drawn by the ECO's sign-off run or by the drc check with one of these seeds.
ECO_DRC_SEEDS ?= 2 9 12
ECO_DRC_RUNS = $(ECO_SIGNOFF) $(foreach seed,$(ECO_DRC_SEEDS),build/signoff/pec_cluster_eco_drc_seed$(seed))

.PHONY: eco-drc-seeds eco-drc-windows eco-drc-windows-fails
eco-drc-seeds: gds-eco
	mkdir -p build/signoff; pids=; \
	for seed in $(ECO_DRC_SEEDS); do \
	  signoff run signoff/pec_cluster_eco.toml --only drc --seed $$seed -j $(ECO_DRC_JOBS) \
	    --out build/signoff/pec_cluster_eco_drc_seed$$seed > build/signoff/pec_cluster_eco_drc_seed$$seed.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for seed in $(ECO_DRC_SEEDS); do tail -3 build/signoff/pec_cluster_eco_drc_seed$$seed.log; done; \
	exit $$failed
ECO_DRC_JOBS ?= 4

eco-drc-windows:
	mkdir -p $(ECO_RESULTS)/reports
	$(or $(PYTHON_EXE),python3) scripts/drc_windows.py --start $(CLUSTER_BUILD)/6_final.def --final $(ECO_RESULTS)/6_final.def \
	  --nets $(ECO_RESULTS)/patch_nets.txt --runs $(ECO_DRC_RUNS) > $(ECO_RESULTS)/reports/eco_drc_windows.txt \
	  || { cat $(ECO_RESULTS)/reports/eco_drc_windows.txt; exit 1; }
	cat $(ECO_RESULTS)/reports/eco_drc_windows.txt
	grep -q ' 0 not drawn$$' $(ECO_RESULTS)/reports/eco_drc_windows.txt \
	  || { echo "FAIL a window of the patch was not drawn"; exit 1; }

# the listing stops on a run folder without drawn windows
eco-drc-windows-fails:
	rm -rf $(ECO_WORK)/drc_windows_test && mkdir -p $(ECO_WORK)/drc_windows_test/run/drc
	printf 'NETS 1 ;\n    - n1 ( a Y ) ( b A ) + USE SIGNAL\n      + ROUTED M2 ( 1000 1000 ) ( 25000 * ) ;\nEND NETS\n' \
	  | sed '1i DIEAREA ( 0 0 ) ( 40000 40000 ) ;' | sed '1i UNITS DISTANCE MICRONS 1000 ;' > $(ECO_WORK)/drc_windows_test/start.def
	echo n1 > $(ECO_WORK)/drc_windows_test/nets.txt
	if $(or $(PYTHON_EXE),python3) scripts/drc_windows.py --start $(ECO_WORK)/drc_windows_test/start.def \
	  --final $(ECO_WORK)/drc_windows_test/start.def --nets $(ECO_WORK)/drc_windows_test/nets.txt \
	  --runs $(ECO_WORK)/drc_windows_test/run > $(ECO_WORK)/drc_windows_test/out.txt; then \
	  echo "$@: FAIL, a run without drawn windows passed"; exit 1; fi
	grep -q '^FAIL .*holds no drawn windows' $(ECO_WORK)/drc_windows_test/out.txt || { echo "$@: FAIL, no message"; exit 1; }
	@echo "$@: PASS, a run folder without drawn windows stopped the listing"
