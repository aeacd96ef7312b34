source [file join [file dirname [info script]] corners.tcl]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $::env(TILE_LEF)
read_def $::env(ECO_RESULTS)/6_final.def
# the flow's settings act on a design, so they come after it is read
if {[info exists ::env(PNR_SETTINGS)]} {
    source $::env(PNR_SETTINGS)
}
read_sdc $::env(CLUSTER_SDC)
source [file join [file dirname [info script]] budgets.tcl]
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
source [file join [file dirname [info script]] budgets.tcl]
source $platform/setRC.tcl
set reports $::env(ECO_RESULTS)/reports
file mkdir $reports

write_db $::env(ECO_RESULTS)/6_final.odb
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $::env(ECO_RESULTS)/6_final.v

# the router's rules on every wire, the patch's and the held ones alike
check_routed_wiring $reports/eco_drc.rpt

# timing through the patch at both corners, on extracted wires
source $::env(ECO_EDITS)
set patch_pins {}
foreach gate $eco_gates {
    lappend patch_pins [lindex $gate 0]/Y
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_checks -path_delay max -through [get_pins $patch_pins] -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    -corner slow > $reports/eco_patch_setup.rpt
report_checks -path_delay min -through [get_pins $patch_pins] -group_path_count 10 -digits 1 \
    -corner fast > $reports/eco_patch_hold.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
