proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "no $name given"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file readable $path]} {
    fail "$name: cannot read $path"
  }
  return $path
}

set corner [setting CORNER]
if {$corner ni {SS FF}} {
  fail "corner $corner is neither SS nor FF"
}
set role [dict get {SS slow FF fast} $corner]
set platform [setting PLATFORM_DIR]
set tile_netlist [input_file TILE_NETLIST]
set cluster_netlist [input_file CLUSTER_NETLIST]
set tile_spef [input_file TILE_SPEF]
set cluster_spef [input_file CLUSTER_SPEF]
set sdc [input_file FLAT_SDC]
set reports [setting REPORTS]
file mkdir $reports

# cells of every threshold voltage, of the releases that the platform reads
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    set library $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    if {![file readable $library]} {
      fail "cannot read $library"
    }
    read_liberty $library
  }
}
# the srams' typical view, or the folder of slow and fast views that sign-off reads
set sram_views [expr {[info exists ::env(FLAT_SRAM_VIEWS)] ? $::env(FLAT_SRAM_VIEWS) : ""}]
foreach sram {fakeram_256x128 fakeram_256x64} {
  if {$sram_views eq ""} {
    set library $platform/lib/NLDM/$sram.lib
  } else {
    set library $sram_views/${sram}_$role.lib
  }
  if {![file readable $library]} {
    fail "cannot read $library"
  }
  read_liberty $library
}

read_verilog $tile_netlist
read_verilog $cluster_netlist
if {![link_design pec_cluster]} {
  fail "pec_cluster does not link"
}

# every tile is its netlist, not a black box
set tiles {}
foreach row {0 1} {
  foreach column {0 1 2 3} {
    set tile u_tile_r${row}c${column}
    set cell [get_cells -quiet $tile]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "pec_tile"} {
      fail "no pec_tile instance $tile"
    }
    if {[llength [get_cells -quiet $tile/*]] == 0} {
      fail "$tile is linked without its cells"
    }
    lappend tiles $tile
  }
}

# parasitics: a name that matches nothing leaves a net unannotated, so the
# reader's warnings fail the run, but for one case. A net named like the tie
# cell that feeds it has its inner nodes taken for pins of that cell, and loses
# its parasitics, which a constant net does not need.
set constant_nets {}

proc tie_named {name} {
  set literal [string map {[ \[ ] \]} $name]
  set cell [get_cells -quiet $literal]
  expr {[llength $cell] && [llength [get_nets -quiet $literal]] && [string match TIE* [get_property $cell ref_name]]}
}

proc read_parasitics {args} {
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args} error]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "reading [lindex $args end]: $error"
  }
  set warnings {}
  foreach warning [regexp -all -line -inline {^Warning.*$} $text] {
    if {[regexp {pin (\S+):\d+ not found} $warning -> name] && [tie_named $name]} {
      dict set ::constant_nets $name 1
    } else {
      lappend warnings $warning
    }
  }
  if {[llength $warnings]} {
    puts [join [lrange $warnings 0 9] \n]
    fail "[llength $warnings] warnings reading [lindex $args end]"
  }
}

# the cluster first: each tile's file then joins its half of every net that
# crosses the tile's edge at the pin, where read the other way round the
# cluster's file would replace the tiles' halves
read_parasitics $cluster_spef
foreach tile $tiles {
  read_parasitics -path $tile $tile_spef
}
puts "note: parasitics read"

# the constraints learn the corner and mode from these, as in sign-off's sessions
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE func] {
  set ::$name $value
  set ::env($name) $value
}

# sign-off also times recovery and removal at asynchronous pins, and clock gating
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set ::clock_tree_built 1
read_sdc $sdc
if {![get_property [get_clocks clk] is_propagated]} {
  fail "clk is not propagated after the constraints"
}

# a register that no clock reaches has no check at all. With the kit's library
# the timer passes no rising edge through a clock gate whose enable is held at 1.
set clocked {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    dict set clocked [get_full_name $cell] 1
  }
}
# spare flip-flops keep their clock pin on their group's tie net until a fix uses them
proc tied_spare_flop {cell} {
  set clock_net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "name == CLK"]]
  expr {[string match *spare_g*_dff [get_full_name $cell]] && [llength $clock_net] == 1
    && [string match *spare_g*_tie [get_full_name $clock_net]]}
}
set unclocked {}
set spare_flops 0
foreach cell [all_registers -edge_triggered -cells] {
  if {[dict exists $clocked [get_full_name $cell]]} {
    continue
  }
  if {[tied_spare_flop $cell]} {
    incr spare_flops
    continue
  }
  lappend unclocked [get_full_name $cell]
}
if {$spare_flops} {
  puts "note $spare_flops spare flip-flops with their clock pin on a tie net are left out"
}
if {[llength $unclocked]} {
  puts "reached by no clock: [lrange $unclocked 0 9]"
  fail "[llength $unclocked] registers are reached by no clock"
}
puts "note: each of [dict size $clocked] registers is reached by a clock"

# every driver with a load has parasitics, whole
proc drives_something {name} {
  set literal [string map {[ \[ ] \]} $name]
  set pin [get_pins -quiet $literal]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $literal]
  }
  if {![llength $net]} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      return 1
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      return 1
    }
  }
  return 0
}

proc constant_driver {name} {
  set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
  if {![llength $pin]} {
    return 0
  }
  dict exists $::constant_nets [get_full_name [get_nets -of_objects $pin]]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set partial {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    lappend $section $name
  }
}
if {$section ne "partial"} {
  fail "cannot read the annotation report"
}
# an unconnected pin draws the timer's warnings, which are no finding here
sta::redirect_string_begin
set missing [lmap name $unannotated {expr {[drives_something $name] ? $name : [continue]}}]
sta::redirect_string_end
if {[dict size $constant_nets]} {
  set missing [lmap name $missing {expr {[constant_driver $name] ? [continue] : $name}}]
  set partial [lmap name $partial {expr {[constant_driver $name] ? [continue] : $name}}]
  puts "note: [dict size $constant_nets] tie nets named like their tie cells are left without parasitics"
}
if {[llength $missing] || [llength $partial]} {
  puts "without parasitics: [lrange $missing 0 9]"
  puts "with parasitics in part: [lrange $partial 0 9]"
  fail "[llength $missing] loaded drivers have no parasitics and [llength $partial] have them only in part"
}
puts "note: [llength $tiles] tiles linked flat with their parasitics at $corner"
