source [file join [file dirname [info script]] corners.tcl]
read_db $::env(RESULTS_DIR)/5_route.odb
read_sdc $::env(CLUSTER_SDC)
source [file join [file dirname [info script]] budgets.tcl]
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
source [file join [file dirname [info script]] budgets.tcl]
source $platform/setRC.tcl
set reports $::env(REPORTS_DIR)

# every row filled, taps kept
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# the layout is written before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $::env(RESULTS_DIR)/6_final.v

# functional timing on extracted wires, at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $reports/final_hold.rpt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > $reports/final_setup_ends.rpt
report_checks -path_delay min -group_path_count 200 -sort_by_slack -format end > $reports/final_hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_latency -digits 1 > $reports/final_latency.rpt
report_clock_skew -setup -digits 1 >> $reports/final_latency.rpt
report_clock_skew -hold -digits 1 >> $reports/final_latency.rpt
set clock_report final_clock.txt
source [file join [file dirname [info script]] report_clock.tcl]
report_design_area > $reports/final_area.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
