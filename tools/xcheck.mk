# four-state reset check of the cluster RTL and scan shift through the stitched netlists, in poppy

SIM_WORK ?= $(BUILD)/checks
SIM_MODELS = $(SIM_WORK)/models
SIM_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
SIM = poppy sim -nospecify --timescale 1ns/1ps --threads 4
CLUSTER_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/pec_cluster.json'))['files']))")

# the kit models its cells in RVT only, so the LVT and SLVT names get copies of the same
# functions, and the primitives that every file repeats are kept once
$(SIM_MODELS)/cells.v: $(wildcard $(SIM_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
	mkdir -p $(SIM_MODELS)
	{ awk '/^primitive/{keep=1} keep{print} /^endprimitive/{keep=0}' $(SIM_PLATFORM)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_*.v; \
	  for flavour in R L SL; do \
	    for file in $^; do \
	      awk '/^primitive/{skip=1} !skip{print} /^endprimitive/{skip=0}' $$file | sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g"; \
	    done; \
	  done; } > $@.part
	mv $@.part $@

# the kit's SRAM model ORs a write into the old word, so the copy writes it plainly
$(SIM_MODELS)/fakeram_%.v: $(SIM_PLATFORM)/verilog/fakeram_%.v
	mkdir -p $(SIM_MODELS)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@ || { echo "the SRAM model $< has changed"; rm -f $@; exit 1; }

SIM_CELLS = $(SIM_MODELS)/cells.v $(SIM_MODELS)/fakeram_256x64.v $(SIM_MODELS)/fakeram_256x128.v

.PHONY: xcheck xcheck-fails scan-shift scan-shift-fails

# from all-X, with every reset asserted and released once
xcheck: $(SIM_CELLS)
	mkdir -p $(SIM_WORK)/xcheck
	$(SIM) $(CLUSTER_RTL) $(SIM_CELLS) tests/xcheck_tb.sv --top xcheck_tb > $(SIM_WORK)/xcheck/sim.log 2>&1; \
	  status=$$?; tail -15 $(SIM_WORK)/xcheck/sim.log; \
	  [ $$status -eq 0 ] && grep -q "^xcheck: .*PASS" $(SIM_WORK)/xcheck/sim.log

# a copy of the RTL with one reset taken out must fail
XCHECK_FAULT = $(SIM_WORK)/xcheck_fault
xcheck-fails: $(SIM_CELLS)
	rm -rf $(XCHECK_FAULT)
	mkdir -p $(XCHECK_FAULT)
	cp -r rtl $(XCHECK_FAULT)/
	patch -d $(XCHECK_FAULT) -p1 --quiet < tests/cases/xcheck_link_out_reset.patch
	if $(SIM) $(addprefix $(XCHECK_FAULT)/,$(CLUSTER_RTL)) $(SIM_CELLS) tests/xcheck_tb.sv --top xcheck_tb \
	    > $(XCHECK_FAULT)/sim.log 2>&1; then \
	  echo "the check passed an RTL without the link's reset"; exit 1; \
	fi
	grep -m1 "net_out_valid is unknown" $(XCHECK_FAULT)/sim.log

# the stitched netlists of both levels, every chain shifted from all-X
SCAN_TILE_NETLIST ?= $(TILE_FINAL_NETLIST)
SCAN_CLUSTER_NETLIST ?= $(CLUSTER_FINAL_NETLIST)
scan_flops = $$(( $$(grep -cE '^\s*SDF[HL]x' $(1)) * 8 + $$(grep -cE '^\s*SDF[HL]x' $(2)) ))

scan-shift: $(SIM_CELLS) $(SCAN_TILE_NETLIST) $(SCAN_CLUSTER_NETLIST)
	mkdir -p $(SIM_WORK)/scan_shift
	$(SIM) $(SIM_CELLS) $(SCAN_TILE_NETLIST) $(SCAN_CLUSTER_NETLIST) tests/scan_shift_tb.sv --top scan_shift_tb \
	  +flops=$(call scan_flops,$(SCAN_TILE_NETLIST),$(SCAN_CLUSTER_NETLIST)) > $(SIM_WORK)/scan_shift/sim.log 2>&1; \
	  status=$$?; grep -E "^FAIL|^scan shift" $(SIM_WORK)/scan_shift/sim.log; \
	  [ $$status -eq 0 ] && grep -q "^scan shift: .*PASS" $(SIM_WORK)/scan_shift/sim.log

# the tile netlist with one scan input cut must fail on that chain in every tile
SCAN_FAULT = $(SIM_WORK)/scan_shift_fault
scan-shift-fails: $(SIM_CELLS) $(SCAN_TILE_NETLIST) $(SCAN_CLUSTER_NETLIST)
	rm -rf $(SCAN_FAULT)
	mkdir -p $(SCAN_FAULT)
	sed -f tests/cases/scan_broken_chain.sed $(SCAN_TILE_NETLIST) > $(SCAN_FAULT)/pec_tile.v
	! cmp -s $(SCAN_TILE_NETLIST) $(SCAN_FAULT)/pec_tile.v
	if $(SIM) $(SIM_CELLS) $(SCAN_FAULT)/pec_tile.v $(SCAN_CLUSTER_NETLIST) tests/scan_shift_tb.sv --top scan_shift_tb \
	    +flops=$(call scan_flops,$(SCAN_TILE_NETLIST),$(SCAN_CLUSTER_NETLIST)) > $(SCAN_FAULT)/sim.log 2>&1; then \
	  echo "the check passed a tile with a broken chain"; exit 1; \
	fi
	grep "^FAIL chain" $(SCAN_FAULT)/sim.log
	test $$(grep -c "^FAIL chain .*never arrives" $(SCAN_FAULT)/sim.log) -eq 8
