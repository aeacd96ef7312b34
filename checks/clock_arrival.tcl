source [file join [file dirname [info script]] flat_design.tcl]

set skew_limit 100.0
set insertion_limit 595.0
set neighbour_plan 30.0
set stall_plan 50.0

proc midway {pin edge} {
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) >= 1e20 || abs($early) >= 1e20} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# arrival of the rising edge at each register of clk, midway between early and
# late, and at the srams' clock pins apart
set arrival {}
set clock_pin {}
set sram_arrival {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  # the srams' views carry no macro attribute, so they are known by name as well
  if {[get_property $cell is_macro] || [string match fakeram_* [get_property $cell ref_name]]} {
    dict set sram_arrival [get_full_name $cell] [midway $pin rise]
    continue
  }
  dict set arrival [get_full_name $cell] [midway $pin rise]
  dict set clock_pin [get_full_name $cell] $pin
}
set macros [dict size $sram_arrival]
if {[dict size $arrival] == 0} {
  fail "clk reaches no register"
}

# the clock cells from the port to a clock pin, each with its arrival at the
# edge that reaches the pin as a rise, walked back through the timing graph
proc clock_branch {pin} {
  set edge rise
  set stages {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set wire [clock_edge_into $pin wire]
    set driver [$wire from_pin]
    if {[$driver is_top_level_port]} {
      return [linsert $stages 0 [list [get_full_name $driver] port ""]]
    }
    set cell [get_cells -of_objects $driver]
    set stages [linsert $stages 0 [list [get_full_name $cell] [get_property $cell ref_name] [midway $driver $edge]]]
    set arc [clock_edge_into $driver combinational]
    foreach timing_arc [$arc timing_arcs] {
      if {[$timing_arc to_edge_name] eq $edge} {
        set edge [$timing_arc from_edge_name]
        break
      }
    }
    set pin [$arc from_pin]
  }
  fail "the clock of [get_full_name $pin] is more than 64 cells deep"
}

proc clock_edge_into {pin role} {
  set found ""
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq $role && [sta::is_clock [$edge from_pin]]} {
      set found $edge
      break
    }
  }
  $edges finish
  if {$found eq ""} {
    fail "no clock $role arc into [get_full_name $pin]"
  }
  return $found
}

proc part_of {register branch} {
  if {[regexp {^(u_tile_r\dc\d)/} $register -> tile]} {
    return "inside $tile"
  }
  foreach stage $branch {
    if {[string match clkbuf_sram_* [lindex $stage 0]]} {
      return "SRAM branch"
    }
  }
  if {[string match u_frontend.u_link_out.* $register]} {
    return "link output registers"
  }
  return "top register tree"
}

proc registers_of {cells} {
  set found {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $::arrival $name]} {
      dict set found $name 1
    }
  }
  return [dict keys $found]
}

proc spread {names {arrival ""}} {
  if {$arrival eq ""} {
    set arrival $::arrival
  }
  set times [lmap name $names {dict get $arrival $name}]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list [llength $times] $earliest $latest [expr {$latest - $earliest}] $mean
}

proc spread_row {title figures} {
  lassign $figures count earliest latest skew mean
  format "%-36s %9d %14.1f %10.1f %12.1f %10.1f" $title $count $earliest $skew $latest $mean
}

# registers on paths to and from the tile ports, on both sides of each port; reset,
# straps and scan reach every register or none and are left out
set port_registers {}
foreach tile $tiles {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $tile/*] {
    set name [get_property $pin name]
    if {[regexp {^(clk|rst_n|scan_en|scan_in|scan_out|tile_row|tile_col)(\[|$)} $name]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  lappend port_registers {*}[registers_of [get_fanout -from $inputs -endpoints_only -only_cells]]
  lappend port_registers {*}[registers_of [get_fanin -to $inputs -startpoints_only -only_cells]]
  lappend port_registers {*}[registers_of [get_fanin -to $outputs -startpoints_only -only_cells]]
  lappend port_registers {*}[registers_of [get_fanout -from $outputs -endpoints_only -only_cells]]
}
set port_registers [lsort -unique $port_registers]
if {![llength $port_registers]} {
  fail "no registers found on the tile ports' paths"
}

# each tile's registers, and stall_q
set means {}
set tile_spreads {}
set tile_registers {}
foreach tile $tiles {
  set mine [lsearch -all -inline -glob [dict keys $arrival] $tile/*]
  if {![llength $mine]} {
    fail "no clk register in $tile"
  }
  dict set tile_spreads $tile [spread $mine]
  dict set means $tile [lindex [spread $mine] 4]
  lappend tile_registers {*}$mine
}
set stall_q [registers_of [get_fanin -to [get_pins u_tile_r?c?/stall] -startpoints_only -only_cells]]
if {![llength $stall_q]} {
  fail "no register drives the tiles' stall pins"
}

set failures 0
set report [open $reports/clock_arrival_$corner.txt w]
puts $report [format "%-36s %9s %14s %10s %14s" "clk at $corner" registers "earliest (ps)" "skew (ps)" "insertion (ps)"]
foreach {title names} [list "every register of the cluster" [dict keys $arrival] "registers on tile port paths" $port_registers] {
  lassign [spread $names] count earliest latest skew
  puts $report [format "%-36s %9d %14.1f %10.1f %14.1f" $title $count $earliest $skew $latest]
  if {$skew > $skew_limit} {
    puts "FAIL $title: skew [format %.1f $skew] ps at $corner, more than $skew_limit"
    incr failures
  }
  if {$latest > $insertion_limit} {
    puts "FAIL $title: insertion [format %.1f $latest] ps at $corner, more than $insertion_limit"
    incr failures
  }
}
puts $report [format "%-36s %9s %14s %10.1f %14.1f" "limit" "" "" $skew_limit $insertion_limit]
puts $report ""

puts $report [format "%-36s %9s %14s %10s %12s %10s" "tile at $corner" registers "earliest (ps)" "skew (ps)" "latest (ps)" "mean (ps)"]
dict for {tile figures} $tile_spreads {
  puts $report [spread_row $tile $figures]
}
puts $report ""

# figures of the clock plan, for information
set widest 0.0
set pair ""
foreach tile $tiles {
  regexp {r(\d)c(\d)} $tile -> row column
  foreach other [list u_tile_r${row}c[expr {$column + 1}] u_tile_r[expr {$row + 1}]c${column}] {
    if {[dict exists $means $other]} {
      set gap [expr {abs([dict get $means $tile] - [dict get $means $other])}]
      if {$gap >= $widest} {
        set widest $gap
        set pair "$tile and $other"
      }
    }
  }
}
puts $report [format "neighbouring tiles: at most %.1f ps apart (%s), plan %.0f ps" $widest $pair $neighbour_plan]
set widest 0.0
foreach register $stall_q {
  dict for {tile mean} $means {
    set widest [expr {max($widest, abs([dict get $arrival $register] - $mean))}]
  }
}
puts $report [format "stall_q: at most %.1f ps from a tile's mean, plan %.0f ps" $widest $stall_plan]
if {$macros} {
  puts $report "$macros SRAM clock pins are left out"
}
puts $report ""

# which branch sets the skew
set top_registers [lsearch -all -inline -not -glob [dict keys $arrival] u_tile_r?c?/*]
set link_registers [lsearch -all -inline -glob $top_registers u_frontend.u_link_out.*]
set breakdown [list "top's own registers" $top_registers "link output registers" $link_registers \
  "every tile register" $tile_registers]
puts $report [format "%-36s %9s %14s %10s %12s %10s" "branch at $corner" registers "earliest (ps)" "skew (ps)" "latest (ps)" "mean (ps)"]
foreach {title names} $breakdown {
  if {[llength $names]} {
    puts $report [spread_row $title [spread $names]]
  } else {
    puts $report [format "%-36s %9d" $title 0]
  }
}
if {$macros} {
  puts $report [spread_row "SRAM clock pins, not in the skew" [spread [dict keys $sram_arrival] $sram_arrival]]
}
set ranked [lsort -real -stride 2 -index 1 $means]
lassign [lrange $ranked 0 1] first_tile first_mean
lassign [lrange $ranked end-1 end] last_tile last_mean
puts $report [format "tiles' means: %.1f ps apart, from %.1f ps (%s) to %.1f ps (%s)" \
  [expr {$last_mean - $first_mean}] $first_mean $first_tile $last_mean $last_tile]
puts $report ""

# the earliest and the latest register, each with its clock branch
set ranked [lsort -real -stride 2 -index 1 $arrival]
foreach {title register} [list earliest [lindex $ranked 0] latest [lindex $ranked end-1]] {
  set branch [clock_branch [dict get $clock_pin $register]]
  puts $report [format "%s register at %s: %s, %.1f ps, %s" $title $corner $register \
    [dict get $arrival $register] [part_of $register $branch]]
  puts $report [format "  %12s  %-24s %s" "arrival (ps)" master instance]
  foreach stage $branch {
    lassign $stage instance master time
    puts $report [format "  %12s  %-24s %s" [expr {$time eq "" ? "" : [format %.1f $time]}] $master $instance]
  }
  set master [get_property [get_cells -of_objects [dict get $clock_pin $register]] ref_name]
  puts $report [format "  %12.1f  %-24s %s" [dict get $arrival $register] $master $register]
  puts $report ""
}
close $report
puts [read [open $reports/clock_arrival_$corner.txt]]

if {$failures} {
  puts "clock arrival at $corner: FAIL"
  exit 1
}
puts "clock arrival at $corner: PASS"
