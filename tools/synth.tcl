lassign $argv top out package tile_lib
file mkdir $out

set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count 4

# slow corner, LVT flops, LVT and RVT logic
set cells $platform/lib/NLDM
foreach vt {LVT RVT} {
    read_liberty [glob $cells/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]
}
read_liberty $cells/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
flow_source $platform/setRC.tcl

# macros come last, since the first library sets the units
if {$top eq "pec_cluster"} {
    foreach sram {fakeram_256x128 fakeram_256x64} {
        read_liberty $::env(SRAM_VIEWS)/${sram}_slow.lib
        read_lef -library $platform/lef/$sram.lef
    }
    if {$tile_lib ne ""} {
        read_liberty $tile_lib
    }
}

# the kit flow's barred cells, and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# sources from the design description, with the package swapped for a trial
set channel [open designs/$top.json]
set description [read $channel]
close $channel
if {![regexp -lineanchor {^\s*"files":\s*\[([^\]]*)\]} $description -> names]} {
    error "designs/$top.json has no files list at the start of a line"
}
set sources [regexp -all -inline {[^",\s]+} $names]
if {$package ne ""} {
    set sources [lmap source $sources { expr {$source eq "rtl/pec_pkg.sv" ? $package : $source} }]
}
if {$top eq "pec_cluster"} {
    read_rtl -top $top -blackbox pec_tile $sources
    set_reset_inputs {rst_n presetn}
} else {
    read_rtl -top $top $sources
    set_reset_inputs rst_n
}

# registers stay as written for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# the gate cell inside every pec_clkgate, kept even where its enable is constant
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -effort high -stages $out/stages

write_netlist $out/$top.v
write_reference $out/reference.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/timing.txt
