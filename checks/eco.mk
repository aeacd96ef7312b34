# the own checks on the metal-only change of the cluster, with reports apart from the base's

CHECKS_ECO_WORK ?= build/checks_eco
CHECKS_ECO_SIGNOFF ?= build/signoff/pec_cluster_eco
CHECKS_ECO_DEF ?= build/pec_cluster_eco/6_final.def
CHECKS_ECO_USED ?= build/eco/patch/patch.json
CHECKS_ECO_DESIGN ?= designs/pec_cluster_eco.json
CHECKS_ECO_TARGETS ?= flat-timing flat-shift clock-arrival vt-mix cluster-floorplan spare-cells xcheck scan-shift

checks_eco_rtl = $(shell python3 -c "import json; print(' '.join(json.load(open('$(CHECKS_ECO_DESIGN)'))['files']))")

# the tile is not changed, so its netlist, parasitics and DEF stay the base's
checks_eco_overrides = CHECKS_WORK=$(CHECKS_ECO_WORK) SPARES_WORK=$(CHECKS_ECO_WORK)/spares \
  CLUSTER_SIGNOFF=$(CHECKS_ECO_SIGNOFF) CLUSTER_CHECKED_DEF=$(CHECKS_ECO_DEF) \
  SPARES_CLUSTER_DEF=$(CHECKS_ECO_DEF) SPARES_USED=$(CHECKS_ECO_USED) CLUSTER_RTL="$(checks_eco_rtl)"

.PHONY: checks-eco checks-eco-inputs

# an empty list would make the default goal
checks-eco:
	@[ -n "$(strip $(CHECKS_ECO_TARGETS))" ] || { echo "FAIL CHECKS_ECO_TARGETS names no check"; exit 1; }
	$(MAKE) --no-print-directory $(checks_eco_overrides) checks-eco-inputs
	$(MAKE) --no-print-directory $(checks_eco_overrides) $(CHECKS_ECO_TARGETS)

# what each check reads, as the checks themselves see it
checks_eco_listed = \
  "timing tile netlist" $(TILE_FINAL_NETLIST) \
  "timing cluster netlist" $(CLUSTER_FINAL_NETLIST) \
  "timing tile parasitics" $(FLAT_CORNERS:%=$(TILE_PARASITICS)/%.spef) \
  "timing cluster parasitics" $(FLAT_CORNERS:%=$(CLUSTER_PARASITICS)/%.spef) \
  "shift sequential libraries" $(FLAT_SHIFT_LIBERTY) \
  "vt tile netlist" $(TILE_FINAL_NETLIST) \
  "vt cluster netlist" $(CLUSTER_FINAL_NETLIST) \
  "floorplan DEF" $(CLUSTER_CHECKED_DEF) \
  "floorplan tile abstract" $(CLUSTER_CHECKED_TILE_LEF) \
  "spares tile DEF" $(SPARES_TILE_DEF) \
  "spares cluster DEF" $(SPARES_CLUSTER_DEF) \
  "spares used list" $(SPARES_USED) \
  "xcheck design" $(CHECKS_ECO_DESIGN) \
  "xcheck RTL folders" $(sort $(dir $(CLUSTER_RTL))) \
  "scan tile netlist" $(SCAN_TILE_NETLIST) \
  "scan cluster netlist" $(SCAN_CLUSTER_NETLIST) \
  "report folders" $(CHECKS_WORK) $(SPARES_WORK) $(SIM_WORK)

checks-eco-inputs:
	@missing=0; label=; \
	for word in $(checks_eco_listed); do \
	  case $$word in \
	    *" "*) label=$$word; continue;; \
	  esac; \
	  if [ "$$label" = "report folders" ]; then printf "%-28s %s\n" "$$label" "$$word"; continue; fi; \
	  if [ -r $$word ]; then printf "%-28s %s\n" "$$label" "$$word"; \
	  else echo "FAIL $$label: cannot read $$word"; missing=1; fi; \
	done; \
	[ -n "$(strip $(SPARES_USED))" ] || { echo "FAIL no record of the used spares"; missing=1; }; \
	[ -n "$(strip $(CLUSTER_RTL))" ] || { echo "FAIL no RTL in $(CHECKS_ECO_DESIGN)"; missing=1; }; \
	for file in $(CLUSTER_RTL); do [ -r $$file ] || { echo "FAIL cannot read $$file"; missing=1; }; done; \
	for work in $(CHECKS_WORK) $(SPARES_WORK) $(SIM_WORK); do \
	  case $$(realpath -m $$work)/ in $$(realpath -m build/checks)/*) \
	    echo "FAIL $$work lies in the base's reports"; missing=1;; esac; \
	done; \
	exit $$missing
