# The worst setup at the slow corner and hold at the fast corner into the registers that a patch
# changes, on one routed database, for the record of a metal-only change before and after
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(PATHS_DB)
if {[info exists ::env(PNR_SETTINGS)]} {
    source $::env(PNR_SETTINGS)
}
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
source [file join [file dirname [info script]] budgets.tcl]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set channel [open $::env(PATHS_REGISTERS)]
set registers [split [string trim [read $channel]] \n]
close $channel
set pins {}
foreach register $registers {
    lappend pins [get_pins -hierarchical [string map {[ \\[ ] \\]} $register]/D]
}
foreach {delay corner} {max slow min fast} {
    foreach pin $pins {
        set path [lindex [find_timing_paths -path_delay $delay -to $pin -corner $corner] 0]
        puts [format "%s %s %s slack %.1f ps" $delay $corner [get_full_name $pin] [get_property $path slack]]
    }
}
