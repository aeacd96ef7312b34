read_db $::env(ECO_START)
source $::env(ECO_EDITS)
set block [ord::get_db_block]

proc find_instance {name} {
    set instance [$::block findInst $name]
    if {$instance eq "NULL"} {
        set instance [$::block findInst [string map {\[ \\\[ \] \\\]} $name]]
    }
    if {$instance eq "NULL"} {
        error "no instance $name"
    }
    return $instance
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {\[ \\\[ \] \\\]} $name]]
    }
    return $net
}

# the cells that the edits must leave alone
set cells_before [llength [$block getInsts]]
set places_before {}
foreach instance [$block getInsts] {
    lappend places_before [$instance getName] [$instance getMaster] {*}[$instance getLocation] [$instance getOrient]
}

# release the used spares and the tie nets of their groups
set tie_nets {}
foreach gate $eco_gates {
    set spare [find_instance [lindex $gate 0]]
    $spare setDoNotTouch 0
    set tie [find_net [regsub {_[a-z0-9]+$} [lindex $gate 0] {}]_tie]
    if {$tie eq "NULL"} {
        error "no tie net for [lindex $gate 0]"
    }
    $tie setDoNotTouch 0
    dict set tie_nets [$tie getName] $tie
}

# cut each used input from its tie net and join it to its signal, then each output to its load
set changed {}
foreach gate $eco_gates {
    lassign $gate name output pins load replaces
    set spare [find_instance $name]
    set net [find_net $output]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $output]
        $net setSigType SIGNAL
    }
    [$spare findITerm Y] connect $net
    dict set changed $output 1
    foreach {pin signal} $pins {
        if {$signal eq "0"} {
            continue
        }
        set iterm [$spare findITerm $pin]
        dict set changed [[$iterm getNet] getName] 1
        $iterm disconnect
        set source [find_net $signal]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block $signal]
            $source setSigType SIGNAL
        }
        $iterm connect $source
        dict set changed [$source getName] 1
    }
    if {$load ne ""} {
        set split [string last / $load]
        set register [find_instance [string range $load 0 [expr {$split - 1}]]]
        set data [$register findITerm [string range $load [expr {$split + 1}] end]]
        set old [$data getNet]
        if {[$old getName] ne $replaces && [$old getName] ne [string map {\[ \\\[ \] \\\]} $replaces]} {
            error "$load is on [$old getName], not on $replaces"
        }
        $data disconnect
        $data connect $net
        dict set changed [$old getName] 1
    }
}

# hold the free spares and their tie nets again, and the used spares with them
foreach tie [dict values $tie_nets] {
    $tie setDoNotTouch 1
}
foreach gate $eco_gates {
    [find_instance [lindex $gate 0]] setDoNotTouch 1
}

# no cell added, removed, moved or resized
set places_after {}
foreach instance [$block getInsts] {
    lappend places_after [$instance getName] [$instance getMaster] {*}[$instance getLocation] [$instance getOrient]
}
if {$places_after ne $places_before || [llength [$block getInsts]] != $cells_before} {
    error "the edits changed a cell"
}

# the changed nets lose their wires, and only they are routed again
set report [open $::env(ECO_NETS) w]
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $report $name
}
close $report
puts "edited [llength $eco_gates] spare gates; [dict size $changed] nets to route"

write_db $::env(ECO_RESULTS)/7_1_edit.odb
write_def $::env(ECO_RESULTS)/7_1_edit.def
