# the revision-2 copy through the unchanged synthesis script, and its compare with release 1.1's netlist

ECO_SYNTH ?= $(ECO_WORK)/synth

.PHONY: synth-eco

synth-eco: $(ECO_SYNTH)/pec_cluster.v

# the script reads the design description and the constraints from the folder it runs in
$(ECO_SYNTH)/pec_cluster.v: tools/synth.tcl $(ECO_SOURCE)/applied.txt $(SRAM_VIEW_FILES)
	mkdir -p $(ECO_SYNTH)
	cd $(ECO_SOURCE) && SRAM_VIEWS=$(abspath $(SRAM_VIEWS)) gatesyn $(abspath tools/synth.tcl) pec_cluster $(abspath $(ECO_SYNTH)) "" \
	  > $(abspath $(ECO_SYNTH))/synth.log 2>&1 || { tail -20 $(abspath $(ECO_SYNTH))/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001' $(ECO_SYNTH)/synth.log
