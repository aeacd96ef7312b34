source [file join [file dirname [info script]] corners.tcl]
# The edited database, whose other nets and pins stand as in the base, takes the patch's wiring from
# the spliced DEF. A database read from the DEF would order the supply pins apart from the base's,
# and the abstract written from it would differ from the released one in that order.
read_db $::env(ECO_RESULTS)/7_1_edit.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set channel [open $::env(ECO_RESULTS)/7_3_spliced.def]
set text [read $channel]
close $channel
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text $start]
if {$start < 0 || $end < 0} {
    error "7_3_spliced.def has no NETS section"
}
set channel [open $::env(ECO_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
set imported 0
foreach name $names {
    set key "\n    - [string map [list "\[" "\\\[" "\]" "\\\]"] $name] "
    set from [string first $key $text $start]
    if {$from < 0 || $from > $end} {
        error "net $name is not in 7_3_spliced.def"
    }
    set entry [string range $text $from [string first ";" $text $from]]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name is not in the edited database"
    }
    if {[$net getWire] ne "NULL"} {
        error "net $name still has wiring in the edited database"
    }
    set routed [string first "+ ROUTED" $entry]
    if {$routed < 0} {
        continue
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::new_dbWireEncoder]
    $encoder begin $wire
    foreach statement [regexp -all -inline {(?:ROUTED|NEW)[^\n;]*} [string range $entry $routed end]] {
        set statement [string trim $statement]
        if {[regexp {^(?:ROUTED|NEW) (M\d+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)$} $statement - layer x y x2 y2]} {
            $encoder newPath [$tech findLayer $layer] ROUTED
            $encoder addPoint $x $y
            $encoder addPoint [expr {$x2 eq "*" ? $x : $x2}] [expr {$y2 eq "*" ? $y : $y2}]
        } elseif {[regexp {^(?:ROUTED|NEW) (M\d+) \( (-?\d+) (-?\d+) \) (VIA\d+)$} $statement - layer x y via]} {
            $encoder newPath [$tech findLayer $layer] ROUTED
            $encoder addPoint $x $y
            $encoder addTechVia [$tech findVia $via]
        } elseif {[regexp {^(?:ROUTED|NEW) (M\d+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$} $statement - layer x y a b c d]} {
            $encoder newPath [$tech findLayer $layer] ROUTED
            $encoder addPoint $x $y
            $encoder addRect $a $b $c $d
        } else {
            error "net $name: unread wiring statement: $statement"
        }
    }
    $encoder end
    incr imported
}
puts "the wiring of $imported patch nets taken from 7_3_spliced.def"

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
write_def $::env(ECO_RESULTS)/6_final.def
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
