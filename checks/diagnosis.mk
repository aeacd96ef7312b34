# release 1.3's routed layouts timed at the 900 MHz grade's period, their failing endpoints by unit and path type

GRADE_WORK ?= build/grade_diagnosis
TILE_SDC_900 ?= constraints/pec_tile_900_func.sdc
CLUSTER_SDC_900 ?= constraints/pec_cluster_900_func.sdc
GRADE_TILE_SDC ?= $(TILE_SDC_900)
GRADE_CLUSTER_SDC ?= $(CLUSTER_SDC_900)
GRADE_THREADS ?= 4
GRADE_TILE_LIBERTY ?= $(TILE_SIGNOFF)/liberty$(abspath $(CHECKS_PLATFORM))/lib/NLDM
GRADE_SRAM_VIEWS ?= $(FLAT_SRAM_VIEWS)

.PHONY: grade-diagnosis grade-diagnosis-fails

# one timer session: level, corner, constraints, work folder
grade_run = mkdir -p $(4) && GRADE_LEVEL=$(1) CORNER=$(2) GRADE_SDC=$(3) GRADE_TSV=$(4)/$(1)_$(2).tsv \
  GRADE_PATHS=$(4)/$(1)_$(2)_paths.txt PLATFORM_DIR=$(CHECKS_PLATFORM) TILE_LIBERTY=$(GRADE_TILE_LIBERTY) \
  TILE_NETLIST=$(TILE_FINAL_NETLIST) CLUSTER_NETLIST=$(CLUSTER_FINAL_NETLIST) \
  TILE_SPEF=$(TILE_PARASITICS)/$(2).spef CLUSTER_SPEF=$(CLUSTER_PARASITICS)/$(2).spef \
  FLAT_SRAM_VIEWS=$(GRADE_SRAM_VIEWS) REPORTS=$(4) \
  sta -no_init -no_splash -threads $(GRADE_THREADS) -exit scripts/grade_timing.tcl > $(4)/$(1)_$(2).log 2>&1; \
  status=$$?; grep -E "^(FAIL|note|$(1) at $(2):)" $(4)/$(1)_$(2).log; \
  [ $$status -eq 0 ] && grep -qx "grade timing of $(1) at $(2): DONE" $(4)/$(1)_$(2).log

grade-diagnosis: $(if $(GRADE_SRAM_VIEWS),sram-views)
	rm -f $(GRADE_WORK)/*.tsv $(GRADE_WORK)/*_paths.txt $(GRADE_WORK)/diagnosis*.txt
	$(call grade_run,tile,SS,$(GRADE_TILE_SDC),$(GRADE_WORK))
	$(call grade_run,tile,FF,$(GRADE_TILE_SDC),$(GRADE_WORK))
	$(call grade_run,cluster,SS,$(GRADE_CLUSTER_SDC),$(GRADE_WORK))
	$(call grade_run,cluster,FF,$(GRADE_CLUSTER_SDC),$(GRADE_WORK))
	python3 scripts/grade_classes.py --work $(GRADE_WORK) --command "make grade-diagnosis" \
	  --out $(GRADE_WORK)/diagnosis.txt --paths $(GRADE_WORK)/diagnosis_paths.txt

# a small set of tables must be classed, while a missing table, one cut short, an unparsed
# figure and a session without its constraints must fail
GRADE_FAULTS ?= $(GRADE_WORK)/faults
grade_columns = kind\tcheck\tendpoint\tstartpoint\tslack_ps\ttype\tunit\tstart_unit\tdepth\tcells_L\tcells_R\tcells_SL\tcells_other\tmean_drive\tcell_ps\tnet_ps\twire_fF\tpin_fF\tlaunch_ps\tcapture_ps\tskew_ps\tslowest_cell\tslowest_master\tslowest_ps\tlongest_net_from\tlongest_net_ps
grade_row = fail\t$(1)\tw_product[28]/D\te_mac_source[0][6]/QN\t-12.00\treg-to-reg\tu_mac write-back\tu_mac operands (E)\t3\t1\t1\t1\t0\t1.00\t100.00\t10.00\t1.00\t2.00\t150.00\t140.00\t10.00\te_mac_source[0][6]\tSDFHx2_ASAP7_75t_L\t50.00\te_mac_source[0][6]/QN\t5.00

grade_slow_worst = \# worst setup -12.00 failing 1\n\# worst hold 5.00 failing 0\n
grade_fast_worst = \# worst hold 3.00 failing 0\n

# level, corner, the worst lines, the rows and their count
grade_table = printf '\# level $(1) corner $(2) sdc case.sdc\n\# inputs case.v case.spef\n$(3)$(grade_columns)\n$(4)\# end $(5) rows\n' \
  > $(GRADE_FAULTS)/case/$(1)_$(2).tsv

# case, damage to the tables, the expected FAIL line
grade_fault = rm -rf $(GRADE_FAULTS)/$(1) && cp -r $(GRADE_FAULTS)/case $(GRADE_FAULTS)/$(1) && $(2) && \
  if python3 scripts/grade_classes.py --work $(GRADE_FAULTS)/$(1) > $(GRADE_FAULTS)/$(1).txt; then \
    echo "the classes passed the case $(1)"; exit 1; \
  fi; \
  grep -x "FAIL $(3)" $(GRADE_FAULTS)/$(1).txt

grade-diagnosis-fails:
	rm -rf $(GRADE_FAULTS) && mkdir -p $(GRADE_FAULTS)/case
	$(call grade_table,tile,SS,$(grade_slow_worst),$(call grade_row,setup)\n,1)
	$(call grade_table,tile,FF,$(grade_fast_worst),,0)
	$(call grade_table,cluster,SS,$(grade_slow_worst),$(call grade_row,setup)\n,1)
	$(call grade_table,cluster,FF,$(grade_fast_worst),,0)
	python3 scripts/grade_classes.py --work $(GRADE_FAULTS)/case > $(GRADE_FAULTS)/case.txt || \
	  { cat $(GRADE_FAULTS)/case.txt; echo "the classes failed a good set of tables"; exit 1; }
	grep -Eq "^u_mac write-back +reg-to-reg +1 +1 +0 +0 +-12.0 " $(GRADE_FAULTS)/case.txt
	$(call grade_fault,missing,rm $(GRADE_FAULTS)/missing/cluster_FF.tsv,cannot read $(GRADE_FAULTS)/missing/cluster_FF.tsv: No such file or directory)
	$(call grade_fault,cut,sed -i '$$d' $(GRADE_FAULTS)/cut/tile_SS.tsv,$(GRADE_FAULTS)/cut/tile_SS.tsv: no end line$(comma) the session did not finish)
	$(call grade_fault,garbled,sed -i 's/\t-12.00\t/\t-12$(comma)00\t/' $(GRADE_FAULTS)/garbled/cluster_SS.tsv,$(GRADE_FAULTS)/garbled/cluster_SS.tsv:6: slack_ps '-12$(comma)00' is not a number)
	if $(call grade_run,tile,SS,$(GRADE_FAULTS)/none.sdc,$(GRADE_FAULTS)/session); then \
	  echo "a session without its constraints passed"; exit 1; \
	fi
	grep -x "FAIL GRADE_SDC: cannot read $(GRADE_FAULTS)/none.sdc" $(GRADE_FAULTS)/session/tile_SS.log
