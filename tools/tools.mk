# synthesis with gatesyn, equivalence with eqcheck

TILE_SYNTH ?= $(BUILD)/pec_tile/synth
CLUSTER_SYNTH ?= $(BUILD)/pec_cluster/synth
RTL_SOURCES := $(wildcard rtl/*.sv)
comma := ,
space := $(eval) $(eval)

# a copy of the package with another NUM_THREADS, for trial synthesis
PACKAGE ?=
# the hardened tile's slow view, once layout has written it
TILE_LIB ?=

.PHONY: synth-tile synth-cluster eqcheck-tile

synth-tile: $(TILE_SYNTH)/pec_tile.v

synth-cluster: $(CLUSTER_SYNTH)/pec_cluster.v

$(TILE_SYNTH)/pec_tile.v: tools/synth.tcl designs/pec_tile.json $(TILE_SYNTH_SDC) $(RTL_SOURCES) $(PACKAGE)
	mkdir -p $(TILE_SYNTH)
	SYNTH_SDC=$(TILE_SYNTH_SDC) gatesyn tools/synth.tcl pec_tile $(TILE_SYNTH) $(PACKAGE) > $(TILE_SYNTH)/synth.log 2>&1 || { tail -20 $(TILE_SYNTH)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001' $(TILE_SYNTH)/synth.log

$(CLUSTER_SYNTH)/pec_cluster.v: tools/synth.tcl designs/pec_cluster.json $(CLUSTER_SDC) $(RTL_SOURCES) $(TILE_LIB) \
    $(SRAM_VIEW_FILES)
	mkdir -p $(CLUSTER_SYNTH)
	SRAM_VIEWS=$(SRAM_VIEWS) SYNTH_SDC=$(CLUSTER_SDC) gatesyn tools/synth.tcl pec_cluster $(CLUSTER_SYNTH) "" $(TILE_LIB) > $(CLUSTER_SYNTH)/synth.log 2>&1 || { tail -20 $(CLUSTER_SYNTH)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001' $(CLUSTER_SYNTH)/synth.log

# eqcheck refuses paths through links (build is one) and inputs in its own
# folder, so the job runs in the real folder with its inputs one level down
TILE_EQCHECK ?= $(BUILD)/pec_tile/eqcheck
EQCHECK_NETLIST ?= $(TILE_SYNTH)/pec_tile.v
ASAP7_CELLS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_LIBS = $(wildcard $(ASAP7_CELLS)/asap7sc7p5t_*_[LR]VT_SS_nldm_211120.lib.gz $(ASAP7_CELLS)/asap7sc7p5t_INVBUF_[LR]VT_SS_nldm_220122.lib.gz) \
	$(ASAP7_CELLS)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

eqcheck-tile: $(EQCHECK_NETLIST)
	rm -rf $(TILE_EQCHECK)
	mkdir -p $(TILE_EQCHECK)/in
	cp -r $(EQCHECK_NETLIST) $(TILE_SYNTH)/reference.v $(TILE_SYNTH)/reference.v.boxes $(TILE_SYNTH)/stages $(TILE_EQCHECK)/in/
	@{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/$(notdir $(EQCHECK_NETLIST))', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'pec_tile'"; \
	  echo "verilog_design2_top: 'pec_tile'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQCHECK_LIBS:%='%')))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(TILE_EQCHECK)/job.yaml
	folder=$$(realpath $(TILE_EQCHECK)); cd $$folder && eqcheck --config job.yaml > verdict.txt 2>&1; status=$$?; \
	  grep -h 'Verdict' $$folder/verdict.txt; exit $$status

# the placed tile against its RTL: scan shift held off, and scan_out taken
# off both sides, since the RTL ties it low and the netlist drives it from
# the chains
TILE_PLACED_EQCHECK ?= $(BUILD)/pec_tile/eqcheck_placed
TILE_PLACED_NETLIST ?= $(BUILD)/pec_tile/results/asap7/pec_tile/base/3_place.v
# repair may use every Vt, and the scan flops of the port registers are SLVT
PLACED_EQCHECK_LIBS = $(wildcard $(ASAP7_CELLS)/asap7sc7p5t_*_*VT_SS_nldm_211120.lib.gz $(ASAP7_CELLS)/asap7sc7p5t_INVBUF_*VT_SS_nldm_220122.lib.gz) \
	$(ASAP7_CELLS)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(ASAP7_CELLS)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(ASAP7_CELLS)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
TILE_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/pec_tile.json'))['files']))")

.PHONY: eqcheck-tile-placed

eqcheck-tile-placed: $(TILE_PLACED_NETLIST)
	rm -rf $(TILE_PLACED_EQCHECK)
	mkdir -p $(TILE_PLACED_EQCHECK)/in
	gatesyn ref --top pec_tile --remove-port scan_out --lib $(ASAP7_CELLS)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib -o $(TILE_PLACED_EQCHECK)/in/reference.v $(TILE_RTL_FILES) \
	  > $(TILE_PLACED_EQCHECK)/ref.log 2>&1 || { tail -20 $(TILE_PLACED_EQCHECK)/ref.log; exit 1; }
	python3 scripts/drop_output_port.py scan_out $(TILE_PLACED_NETLIST) $(TILE_PLACED_EQCHECK)/in/pec_tile.v
	@{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/pec_tile.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'pec_tile'"; \
	  echo "verilog_design2_top: 'pec_tile'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(PLACED_EQCHECK_LIBS:%='%')))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(TILE_PLACED_EQCHECK)/job.yaml
	folder=$$(realpath $(TILE_PLACED_EQCHECK)); cd $$folder && eqcheck --config job.yaml > verdict.txt 2>&1; status=$$?; \
	  grep -h 'Verdict' $$folder/verdict.txt; tail -5 $$folder/verdict.txt; exit $$status

# tool-neutral names for the Makefile
.PHONY: equiv-tile equiv-tile-placed
equiv-tile: eqcheck-tile
equiv-tile-placed: eqcheck-tile-placed
