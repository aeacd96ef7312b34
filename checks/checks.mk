# the project's own checks, on what the sign-off runs of both levels leave behind

CHECKS_WORK ?= $(BUILD)/checks
CHECKS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECKS_THREADS ?= 4
FLAT_CORNERS = SS FF

TILE_SIGNOFF ?= $(BUILD)/signoff/$(TILE_LEVEL)
CLUSTER_SIGNOFF ?= $(BUILD)/signoff/$(CLUSTER_LEVEL)
TILE_FINAL_NETLIST ?= $(TILE_SIGNOFF)/layout/final.v
CLUSTER_FINAL_NETLIST ?= $(CLUSTER_SIGNOFF)/layout/final.v
TILE_PARASITICS ?= $(TILE_SIGNOFF)/parasitics
CLUSTER_PARASITICS ?= $(CLUSTER_SIGNOFF)/parasitics
FLAT_SDC ?= constraints/$(CLUSTER_LEVEL)_func.sdc
FLAT_SHIFT_SDC ?= constraints/$(CLUSTER_LEVEL)_shift.sdc
FLAT_SRAM_VIEWS ?= $(SRAM_VIEWS)

CLUSTER_CHECKED_DEF ?= $(BUILD)/pec_cluster/6_final.def
CLUSTER_CHECKED_TILE_LEF ?= $(BUILD)/pec_cluster/tile_views/pec_tile.lef
CLUSTER_ROUTER ?= flow/pec_cluster/route.tcl
CLUSTER_LEF = $(addprefix $(CHECKS_PLATFORM)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef)

.PHONY: checks checks-fail flat-timing flat-shift clock-arrival vt-mix cluster-floorplan \
  $(FLAT_CORNERS:%=flat-timing-%) $(FLAT_CORNERS:%=flat-shift-%) $(FLAT_CORNERS:%=clock-arrival-%) \
  flat-timing-fails flat-endpoint-setup-fails flat-endpoint-hold-fails flat-shift-hold-fails clock-arrival-fails \
  clock-insertion-fails clock-link-fails clock-link-early-fails clock-neighbours-fails clock-stall-fails \
  vt-mix-fails cluster-floorplan-fails

checks: flat-timing flat-shift clock-arrival vt-mix cluster-floorplan spare-cells xcheck scan-shift power-split hold-census

checks-fail: flat-timing-fails flat-endpoint-setup-fails flat-endpoint-hold-fails flat-shift-hold-fails clock-arrival-fails \
  clock-insertion-fails clock-link-fails clock-link-early-fails clock-neighbours-fails clock-stall-fails vt-mix-fails cluster-floorplan-fails spare-cells-fails xcheck-fails scan-shift-fails

# one timer session a corner: corner, script, tile netlist, cluster netlist, their
# parasitics, constraints, the folder of the reports, that of the srams' views
# (none for the kit's typical view), the mode (func unless named) and the
# platform (the kit unless named)
flat_run = mkdir -p $(8) && CORNER=$(1) PLATFORM_DIR=$(or $(11),$(CHECKS_PLATFORM)) TILE_NETLIST=$(3) CLUSTER_NETLIST=$(4) \
  TILE_SPEF=$(5) CLUSTER_SPEF=$(6) FLAT_SDC=$(7) REPORTS=$(8) FLAT_SRAM_VIEWS=$(9) FLAT_MODE=$(or $(10),func) \
  sta -threads $(CHECKS_THREADS) -exit checks/$(2).tcl > $(8)/$(2)_$(1).log 2>&1

# the verdict line and the exit status must agree
flat_verdict = status=$$?; grep -E "^(FAIL|note)" $(2); cat $(3) 2>/dev/null; grep -E "^$(1): (PASS|FAIL)$$" $(2); \
  [ $$status -eq 0 ] && grep -qx "$(1): PASS" $(2)

flat-timing: $(FLAT_CORNERS:%=flat-timing-%)
flat-shift: $(FLAT_CORNERS:%=flat-shift-%)
clock-arrival: $(FLAT_CORNERS:%=clock-arrival-%)

$(FLAT_CORNERS:%=flat-timing-%): flat-timing-%: $(if $(FLAT_SRAM_VIEWS),sram-views)
	$(call flat_run,$*,flat_timing,$(TILE_FINAL_NETLIST),$(CLUSTER_FINAL_NETLIST),$(TILE_PARASITICS)/$*.spef,$(CLUSTER_PARASITICS)/$*.spef,$(FLAT_SDC),$(CHECKS_WORK)/flat_timing,$(FLAT_SRAM_VIEWS)); \
	  $(call flat_verdict,flat timing at $*,$(CHECKS_WORK)/flat_timing/flat_timing_$*.log,$(CHECKS_WORK)/flat_timing/flat_timing_$*.txt)

# The shift runs read sign-off's copy of the sequential libraries, as its shift
# sessions do. In the kit's copy a clock gate whose SE is held at 1 passes no
# rising edge, and scan_en holds every gate's SE in shift.
FLAT_SHIFT_LIBERTY ?= $(CLUSTER_SIGNOFF)/liberty$(abspath $(CHECKS_PLATFORM))/lib/NLDM
shift_platform = rm -rf $(1) && mkdir -p $(1)/lib/NLDM && ln -s $(abspath $(CHECKS_PLATFORM))/lib/NLDM/* $(1)/lib/NLDM/ && \
  for vt in RVT LVT SLVT; do \
    library=$(abspath $(FLAT_SHIFT_LIBERTY))/asap7sc7p5t_SEQ_$${vt}_$(2)_nldm_220123.lib; \
    test -r $$library || { echo "FAIL cannot read $$library"; exit 1; }; \
    ln -sf $$library $(1)/lib/NLDM/; \
  done

$(FLAT_CORNERS:%=flat-shift-%): flat-shift-%: $(if $(FLAT_SRAM_VIEWS),sram-views)
	$(call shift_platform,$(CHECKS_WORK)/flat_shift/platform_$*,$*)
	$(call flat_run,$*,flat_timing,$(TILE_FINAL_NETLIST),$(CLUSTER_FINAL_NETLIST),$(TILE_PARASITICS)/$*.spef,$(CLUSTER_PARASITICS)/$*.spef,$(FLAT_SHIFT_SDC),$(CHECKS_WORK)/flat_shift,$(FLAT_SRAM_VIEWS),shift,$(CHECKS_WORK)/flat_shift/platform_$*); \
	  $(call flat_verdict,flat timing in shift at $*,$(CHECKS_WORK)/flat_shift/flat_timing_$*.log,$(CHECKS_WORK)/flat_shift/flat_timing_$*.txt)

$(FLAT_CORNERS:%=clock-arrival-%): clock-arrival-%: $(if $(FLAT_SRAM_VIEWS),sram-views)
	$(call flat_run,$*,clock_arrival,$(TILE_FINAL_NETLIST),$(CLUSTER_FINAL_NETLIST),$(TILE_PARASITICS)/$*.spef,$(CLUSTER_PARASITICS)/$*.spef,$(FLAT_SDC),$(CHECKS_WORK)/clock_arrival,$(FLAT_SRAM_VIEWS)); \
	  $(call flat_verdict,clock arrival at $*,$(CHECKS_WORK)/clock_arrival/clock_arrival_$*.log,$(CHECKS_WORK)/clock_arrival/clock_arrival_$*.txt)

vt-mix:
	python3 checks/vt_mix.py --tile $(TILE_FINAL_NETLIST) --cluster $(CLUSTER_FINAL_NETLIST)

cluster-floorplan:
	python3 checks/cluster_floorplan.py --def $(CLUSTER_CHECKED_DEF) --router $(CLUSTER_ROUTER) \
	  --lef $(CLUSTER_LEF) $(CLUSTER_CHECKED_TILE_LEF)

# each check must fail on a small bad input, and for the planted reason
FAULT_WORK = $(CHECKS_WORK)/faults

flat-timing-fails:
	rm -rf $(FAULT_WORK)/slow_stall
	python3 tests/cases/flat_case.py --out $(FAULT_WORK)/slow_stall --fault slow_stall
	if $(call flat_run,SS,flat_timing,$(FAULT_WORK)/slow_stall/tile/final.v,$(FAULT_WORK)/slow_stall/cluster/final.v,$(FAULT_WORK)/slow_stall/tile/SS.spef,$(FAULT_WORK)/slow_stall/cluster/SS.spef,$(FAULT_WORK)/slow_stall/flat.sdc,$(FAULT_WORK)/slow_stall); then \
	  echo "the check passed a stall path that misses by far"; exit 1; \
	fi
	grep "^FAIL stall cycle 2, stall_q through u_tile_r1c3 stall: setup slack" $(FAULT_WORK)/slow_stall/flat_timing_SS.log

flat-endpoint-setup-fails:
	rm -rf $(FAULT_WORK)/late_operand
	python3 tests/cases/flat_case.py --out $(FAULT_WORK)/late_operand --fault late_operand
	if $(call flat_run,SS,flat_timing,$(FAULT_WORK)/late_operand/tile/final.v,$(FAULT_WORK)/late_operand/cluster/final.v,$(FAULT_WORK)/late_operand/tile/SS.spef,$(FAULT_WORK)/late_operand/cluster/SS.spef,$(FAULT_WORK)/late_operand/flat.sdc,$(FAULT_WORK)/late_operand); then \
	  echo "the check passed an operand into u_tile_r1c3 that misses by far"; exit 1; \
	fi
	grep "^FAIL endpoints in u_tile_r1c3: setup slack" $(FAULT_WORK)/late_operand/flat_timing_SS.log
	if grep -E "^FAIL (stall|issue|endpoints of the top|endpoints in u_tile_r(0c.|1c[0-2]))" $(FAULT_WORK)/late_operand/flat_timing_SS.log; then \
	  echo "the late operand is blamed on another group or part"; exit 1; \
	fi

flat-endpoint-hold-fails:
	rm -rf $(FAULT_WORK)/late_flag_clock
	python3 tests/cases/flat_case.py --out $(FAULT_WORK)/late_flag_clock --fault late_flag_clock
	if $(call flat_run,FF,flat_timing,$(FAULT_WORK)/late_flag_clock/tile/final.v,$(FAULT_WORK)/late_flag_clock/cluster/final.v,$(FAULT_WORK)/late_flag_clock/tile/FF.spef,$(FAULT_WORK)/late_flag_clock/cluster/FF.spef,$(FAULT_WORK)/late_flag_clock/flat.sdc,$(FAULT_WORK)/late_flag_clock); then \
	  echo "the check passed a flag register clocked far late"; exit 1; \
	fi
	test $$(grep -c "^FAIL endpoints in u_tile_r.c.: hold slack" $(FAULT_WORK)/late_flag_clock/flat_timing_FF.log) -eq 8
	if grep -E "^FAIL (stall|issue|endpoints of the top)" $(FAULT_WORK)/late_flag_clock/flat_timing_FF.log; then \
	  echo "the late flag clock is blamed on another group or part"; exit 1; \
	fi

flat-shift-hold-fails:
	rm -rf $(FAULT_WORK)/late_scan_clock
	python3 tests/cases/flat_case.py --out $(FAULT_WORK)/late_scan_clock --fault late_scan_clock
	if $(call flat_run,FF,flat_timing,$(FAULT_WORK)/late_scan_clock/tile/final.v,$(FAULT_WORK)/late_scan_clock/cluster/final.v,$(FAULT_WORK)/late_scan_clock/tile/FF.spef,$(FAULT_WORK)/late_scan_clock/cluster/FF.spef,$(FAULT_WORK)/late_scan_clock/shift.sdc,$(FAULT_WORK)/late_scan_clock,,shift); then \
	  echo "the check passed a scan register clocked far late"; exit 1; \
	fi
	grep "^FAIL scan chains out of u_tile_r1c3: hold slack .* ps at FF, u_tile_r1c3/scan_last/QN to scan_tail/SI$$" $(FAULT_WORK)/late_scan_clock/flat_timing_FF.log
	grep "^FAIL endpoints of the top: hold slack .* to scan_tail/SI$$" $(FAULT_WORK)/late_scan_clock/flat_timing_FF.log
	if grep -E "^FAIL (scan chains (from|to|into)|scan chains out of u_tile_r(0c.|1c[0-2])|endpoints in)" $(FAULT_WORK)/late_scan_clock/flat_timing_FF.log; then \
	  echo "the late scan clock is blamed on another group or part"; exit 1; \
	fi

clock-arrival-fails:
	rm -rf $(FAULT_WORK)/late_clock
	python3 tests/cases/flat_case.py --out $(FAULT_WORK)/late_clock --fault late_clock
	if $(call flat_run,SS,clock_arrival,$(FAULT_WORK)/late_clock/tile/final.v,$(FAULT_WORK)/late_clock/cluster/final.v,$(FAULT_WORK)/late_clock/tile/SS.spef,$(FAULT_WORK)/late_clock/cluster/SS.spef,$(FAULT_WORK)/late_clock/flat.sdc,$(FAULT_WORK)/late_clock); then \
	  echo "the check passed a tile clocked far late"; exit 1; \
	fi
	grep "^FAIL every register of the cluster: skew" $(FAULT_WORK)/late_clock/clock_arrival_SS.log

# each further item of the clock plan on a case where it alone misses at SS:
# the run must fail, with the item's own FAIL line and no other FAIL line
# (case, what the check must not pass, the FAIL line as a pattern)
clock_fault = rm -rf $(FAULT_WORK)/$(1) && python3 tests/cases/flat_case.py --out $(FAULT_WORK)/$(1) --fault $(1) && \
  if $(call flat_run,SS,clock_arrival,$(FAULT_WORK)/$(1)/tile/final.v,$(FAULT_WORK)/$(1)/cluster/final.v,$(FAULT_WORK)/$(1)/tile/SS.spef,$(FAULT_WORK)/$(1)/cluster/SS.spef,$(FAULT_WORK)/$(1)/flat.sdc,$(FAULT_WORK)/$(1)); then \
    echo "the check passed $(2)"; exit 1; \
  fi; \
  grep -E "^FAIL $(3)$$" $(FAULT_WORK)/$(1)/clock_arrival_SS.log || { echo "no FAIL line of the planted item"; exit 1; }; \
  if grep "^FAIL" $(FAULT_WORK)/$(1)/clock_arrival_SS.log | grep -vE "^FAIL $(3)$$"; then \
    echo "$(2) is blamed on another item as well"; exit 1; \
  fi

clock-insertion-fails:
	$(call clock_fault,late_tree,a tree late beyond 570 ps,every register of the cluster: insertion [0-9.]+ ps at SS$(comma) more than 570\.0 \([^ ]+\))

clock-link-fails:
	$(call clock_fault,late_link_clock,a link output register clocked late,link output registers: [0-9.]+ ps from the mean clock arrival at SS$(comma) more than 62\.50 \(u_frontend\.u_link_out\.value_q late$(comma) at [0-9.]+ ps against the mean [0-9.]+ ps\))

clock-link-early-fails:
	$(call clock_fault,early_link_clock,a link output register clocked early,link output registers: [0-9.]+ ps from the mean clock arrival at SS$(comma) more than 62\.50 \(u_frontend\.u_link_out\.value_q early$(comma) at [0-9.]+ ps against the mean [0-9.]+ ps\))

clock-neighbours-fails:
	$(call clock_fault,tile_clock_gap,a tile clock pin far from its neighbours,neighbouring tiles: clock pins [0-9.]+ ps apart at SS$(comma) more than 30\.0 \(u_tile_r(0c3|1c2) and u_tile_r1c3\))

clock-stall-fails:
	$(call clock_fault,late_stall_q_clock,a stall_q register clocked far from its endpoints,stall_q: [0-9.]+ ps from the clock of an endpoint of the stall.s second cycle at SS$(comma) more than 50\.0 \(stall_q1 to [^ ]+\))

vt-mix-fails:
	mkdir -p $(FAULT_WORK)
	if python3 checks/vt_mix.py --tile tests/cases/vt_tile_slvt.v --cluster tests/cases/vt_cluster.v \
	    > $(FAULT_WORK)/vt_mix.txt; then \
	  echo "the check passed a tile of 60% SLVT"; exit 1; \
	fi
	grep "^FAIL pec_tile: SLVT is 60.0% of the cells" $(FAULT_WORK)/vt_mix.txt

cluster-floorplan-fails:
	mkdir -p $(FAULT_WORK)
	if python3 checks/cluster_floorplan.py --def tests/cases/cluster_wide_channel.def --router tests/cases/cluster_router.tcl \
	    --lef $(CLUSTER_LEF) tests/cases/cluster_tile.lef > $(FAULT_WORK)/cluster_floorplan.txt; then \
	  echo "the check passed a channel of 9.3 um"; exit 1; \
	fi
	grep "^FAIL channel between columns 1 and 2 in row 0 is 9.348 um" $(FAULT_WORK)/cluster_floorplan.txt

# worst slack of the SRAM path groups at each corner, for the run records
.PHONY: sram-paths
sram-paths: sram-views
	mkdir -p $(CHECKS_WORK)/sram_paths
	for corner in SS FF; do \
	  role=$$(case $$corner in SS) echo slow;; FF) echo fast;; esac); \
	  CORNER=$$corner SIGNOFF_RUN=$(CLUSTER_SIGNOFF) PLATFORM_DIR=$(CHECKS_PLATFORM) SRAM_VIEWS=$(SRAM_VIEWS) CLUSTER_SDC=$(FLAT_SDC) \
	    TILE_LIB=$(CLUSTER_TILE_VIEWS)/pec_tile_$$role.lib \
	    openroad -no_splash -no_init -threads $(CHECKS_THREADS) -exit scripts/sram_paths.tcl \
	    > $(CHECKS_WORK)/sram_paths/sram_paths_$$corner.log 2>&1 || exit 1; \
	  grep -q "^FAIL" $(CHECKS_WORK)/sram_paths/sram_paths_$$corner.log && exit 1; \
	  grep " ps " $(CHECKS_WORK)/sram_paths/sram_paths_$$corner.log; \
	done

# clk insertion at the top's registers, the tiles' clock pins and the link output registers, for the
# integration notes
.PHONY: insertion-report
insertion-report: sram-views
	mkdir -p $(CHECKS_WORK)/insertion
	for corner in SS TT FF; do \
	  role=$$(case $$corner in SS) echo slow;; TT) echo typical;; FF) echo fast;; esac); \
	  CORNER=$$corner CLUSTER_SIGNOFF=$(CLUSTER_SIGNOFF) SRAM_VIEWS=$(SRAM_VIEWS) TILE_VIEWS=$(CLUSTER_TILE_VIEWS) \
	    CLUSTER_SDC=$(FLAT_SDC) openroad -no_splash -no_init -threads $(CHECKS_THREADS) -exit scripts/report_insertion.tcl \
	    > $(CHECKS_WORK)/insertion/insertion_$$corner.log 2>&1 || { tail -5 $(CHECKS_WORK)/insertion/insertion_$$corner.log; exit 1; }; \
	  grep " first " $(CHECKS_WORK)/insertion/insertion_$$corner.log || exit 1; \
	done

# spare cell groups of both levels
include checks/spares.mk

# the simulations, with the simulator's own options
SIM_WORK ?= $(CHECKS_WORK)
include tools/xcheck.mk
