set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $::env(TILE_LEF)
read_def $::env(ECO_RESULTS)/7_1_edit.def
set block [ord::get_db_block]

set channel [open $::env(ECO_NETS)]
set patch_nets {}
foreach name [split [string trim [read $channel]] \n] {
    dict set patch_nets $name 1
}
close $channel

# Every other net is held: its wires become special wiring, which the routers take as fixed
# shapes, because the router moves the neighbours of a regular net whatever their wire type.
set held 0
set unwired 0
set shapes 0
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $patch_nets [$net getName]]} {
        continue
    }
    # a net without wiring, such as one that ends at an open pin, is held as well, or the router takes it up
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $net setSpecial
        incr unwired
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "held $held nets as special wiring, $shapes shapes, and $unwired nets without wiring"

# the patch's nets on the layers that it may change
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose
lassign [split $::env(ECO_LAYERS) -] bottom top
# a further call goes on from the wires of the last, so the router is called again while violations are left
set report $::env(ECO_RESULTS)/7_2_route_drc.rpt
for {set call 1} {$call <= 4} {incr call} {
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $report -verbose 1
    set channel [open $report]
    set violations [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    puts "detailed route call $call: $violations violations"
    if {$violations == 0} {
        break
    }
}
if {$violations != 0} {
    error "the patch's nets are left with $violations routing violations on $::env(ECO_LAYERS)"
}

write_def $::env(ECO_RESULTS)/7_2_scratch.def
