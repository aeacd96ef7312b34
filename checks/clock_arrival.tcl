source [file join [file dirname [info script]] flat_design.tcl]

# the clock plan's items (specification, Clocks), each failing at the corners where it binds
set skew_limit 100.0
set insertion_limit 570.0
set requirement_limit 595.0
set neighbour_limit 30.0
set stall_limit 50.0
# the link output ports count from the mean clock arrival, so their registers
# must lie within this share of the clk period of it
set link_window_share 0.05
set failing_items [dict get {SS {skew insertion link neighbours stall_q} FF {skew insertion link neighbours stall_q} TT {}} $corner]
# for information: the mean clock arrival at the top's own registers in release
# 1.2 at each corner, and how far this build may stray from it
set release_top_mean [dict get {SS 396.3 TT 294.6 FF 236.5} $corner]
set release_tolerance 15.0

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

# Each tile's clock pin: the arrival at the input pins of the cells inside the
# tile that its clk port drives, found on the net of the port (their mean, if
# there are several). Neighbours are the tiles side by side in a row and the
# two tiles of a column.
set pin_arrival {}
set pin_cells {}
foreach tile $tiles {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $tile/clk]] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]
        && [string match $tile/* [get_full_name $pin]]} {
      lappend loads $pin
    }
  }
  if {![llength $loads]} {
    fail "no cell inside $tile on its clk port"
  }
  set times [lmap pin $loads {midway $pin rise}]
  dict set pin_arrival $tile [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set pin_cells $tile [llength $loads]
}
set pairs {}
foreach tile $tiles {
  regexp {r(\d)c(\d)} $tile -> row column
  foreach other [list u_tile_r${row}c[expr {$column + 1}] u_tile_r[expr {$row + 1}]c$column] {
    if {$other in $tiles} {
      lappend pairs [list $tile $other [expr {abs([dict get $pin_arrival $tile] - [dict get $pin_arrival $other])}]]
    }
  }
}
set pairs [lsort -real -decreasing -index 2 $pairs]
lassign [lindex $pairs 0] near_a near_b neighbour_gap

# The stall's second cycle. For each stall_q register, its endpoints are the
# timing endpoints in the fan-out of its output, through the tiles' hierarchy:
# register data pins, clock-gate enable pins and the SRAMs' input pins, in the
# tiles, the row controllers and the top. Each is taken against the clock pin
# of its own cell, the pin that its setup check refers to: a clock gate's CLK,
# a register's CLK, an SRAM's clk. The figure is the largest |arrival at the
# stall_q register's clock pin - arrival at the endpoint's clock pin| over every
# stall_q register and endpoint. A scan register's SI while the mode holds its
# SE at 0 is no data pin of this cycle, and is left out. A clock gate's enable
# is timed against the gate's own clock, high in the tree, and the plan's budget
# for the stall's second cycle counts that early clock already (plan, Timing
# budgets), so the enables are only reported and the item reads the registers
# and the SRAMs.
proc setup_clock_pin {pin} {
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  set found ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "setup"} {
      set found [list [$edge from_pin] [[lindex [$edge timing_arcs] 0] from_edge_name]]
      break
    }
  }
  $edges finish
  return $found
}

proc scan_in_held_off {pin} {
  if {[get_property $pin name] ne "SI"} {
    return 0
  }
  set enable [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == SE"]
  expr {[llength $enable] == 1 && [sta::pin_sim_logic_value $enable] eq "0"}
}

proc part_of_endpoint {name} {
  if {[regexp {^(u_tile_r\dc\d)/} $name -> tile]} {
    return $tile
  }
  if {[string match u_rowctl* $name]} {
    return "row controllers"
  }
  return "rest of the top"
}

# each part's or kind's count of endpoints and the widest of them
proc widen {name key gap args} {
  upvar $name table
  if {![dict exists $table $key]} {
    dict set table $key [list 0 -1.0]
  }
  set entry [dict get $table $key]
  set count [expr {[lindex $entry 0] + 1}]
  if {$gap > [lindex $entry 1]} {
    set entry [list $count $gap {*}$args]
  } else {
    lset entry 0 $count
  }
  dict set table $key $entry
}

set stall_parts {}
set stall_reached {}
set stall_kinds {}
set stall_srams {}
set left_out {}
foreach register $stall_q {
  set source [dict get $arrival $register]
  set outputs [get_pins -of_objects [get_cells -of_objects [dict get $clock_pin $register]] -filter "direction == output"]
  foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
    if {[$pin is_top_level_port]} {
      dict incr left_out "output ports"
      continue
    }
    if {[scan_in_held_off $pin]} {
      dict incr left_out "scan inputs held off by scan_en"
      continue
    }
    set check [setup_clock_pin $pin]
    if {$check eq ""} {
      dict incr left_out "pins without a setup check"
      continue
    }
    lassign $check target edge
    set name [get_full_name $pin]
    set time [midway $target $edge]
    set gap [expr {abs($source - $time)}]
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match fakeram_* [get_property $cell ref_name]]} {
      dict set stall_srams [get_full_name $cell] 1
      set kind "SRAM inputs"
    } elseif {[dict exists $arrival [get_full_name $cell]]} {
      set kind "register data pins"
    } elseif {[string match ICG* [get_property $cell ref_name]]} {
      set kind "clock-gate enables"
    } else {
      set kind "other endpoints"
    }
    dict set stall_reached [part_of_endpoint $name] 1
    if {$kind ne "clock-gate enables"} {
      widen stall_parts [part_of_endpoint $name] $gap $register $name [get_full_name $target] $time
    }
    widen stall_kinds $kind $gap $register $name [get_full_name $target] $time
  }
}
foreach tile $tiles {
  if {![dict exists $stall_reached $tile]} {
    fail "stall_q reaches no endpoint in $tile"
  }
}
if {![dict size $stall_parts]} {
  fail "stall_q reaches no register or SRAM input"
}
if {[dict size $stall_srams] < 2} {
  fail "stall_q reaches the inputs of [dict size $stall_srams] SRAMs, not those of both row controllers"
}

set stall_worst [lindex [lsort -real -decreasing -index 1 [dict values $stall_parts]] 0]
lassign $stall_worst stall_count stall_gap stall_register stall_endpoint stall_target stall_target_time
set stall_count [tcl::mathop::+ {*}[lmap entry [dict values $stall_parts] {lindex $entry 0}]]

# the earliest and the latest register, the top's own and the link output registers
set ranked [lsort -real -stride 2 -index 1 $arrival]
lassign [lrange $ranked 0 1] earliest_register earliest
lassign [lrange $ranked end-1 end] latest_register latest
set top_registers [lsearch -all -inline -not -glob [dict keys $arrival] u_tile_r?c?/*]
set link_registers [lsearch -all -inline -glob $top_registers u_frontend.u_link_out.*]
set link_ports [get_ports -quiet -filter "direction == output" net_out_*]
if {![llength $link_registers] && [llength $link_ports]} {
  fail "[llength $link_ports] net_out ports and no link output register u_frontend.u_link_out.*"
}

# The mean is the one that the constraints refer the port delays to, from the
# sign-off helper that they source. The small cases' constraints name a
# reference pin of their own and do not source it, so it is read here if need be.
if {[info commands mean_clock_arrival] eq ""} {
  set helper /opt/signoff/sdc.tcl
  if {![file readable $helper]} {
    fail "cannot read $helper for the mean clock arrival"
  }
  source $helper
}
set link_mean [mean_clock_arrival clk]
if {![string is double -strict $link_mean] || $link_mean == 0.0} {
  fail "no mean clock arrival of clk from the constraints' helper"
}
set period [get_property [get_clocks clk] period]
set link_window [expr {$link_window_share * $period}]
if {[llength $link_registers]} {
  set link_gap -1.0
  foreach register $link_registers {
    set offset [expr {[dict get $arrival $register] - $link_mean}]
    if {abs($offset) > $link_gap} {
      set link_gap [expr {abs($offset)}]
      set link_register $register
      set link_side [expr {$offset < 0 ? "early" : "late"}]
    }
  }
  set link_worst [format "%s %s, at %.1f ps against the mean %.1f ps" $link_register $link_side \
    [dict get $arrival $link_register] $link_mean]
}
set top_mean [lindex [spread $top_registers] 4]
set release_gap [expr {$top_mean - $release_top_mean}]

# each item: its FAIL line (figure, corner, limit and what set the figure), its
# line in the table, its figure and limit, what set it and a remark
set items [list \
  skew "every register of the cluster: skew %.1f ps at %s, more than %.1f (from %s)" \
    "skew over every register of the cluster" [expr {$latest - $earliest}] $skew_limit \
    "$earliest_register to $latest_register" [format "from %.1f to %.1f ps" $earliest $latest] \
  insertion "every register of the cluster: insertion %.1f ps at %s, more than %.1f (%s)" \
    "insertion, the latest register" $latest $insertion_limit $latest_register \
    [format "the requirement's %.0f ps is %s" $requirement_limit \
      [expr {$latest <= $requirement_limit ? "met as well" : "missed too"}]]]
set link_remark [format "window %.2f ps, %.0f%% of the %.1f ps period" $link_window [expr {100 * $link_window_share}] $period]
if {[llength $link_registers]} {
  lappend items link "link output registers: %.1f ps from the mean clock arrival at %s, more than %.2f (%s)" \
    "link output registers, farthest from the mean" $link_gap $link_window $link_worst \
    "of [llength $link_registers] registers, $link_remark"
} else {
  lappend items link "" "link output registers, farthest from the mean" "" $link_window "none" \
    "and no net_out port, $link_remark"
}
lappend items neighbours "neighbouring tiles: clock pins %.1f ps apart at %s, more than %.1f (%s)" \
    "neighbouring tiles' clock pins apart" $neighbour_gap $neighbour_limit "$near_a and $near_b" \
    "the widest of [llength $pairs] pairs" \
  stall_q "stall_q: %.1f ps from the clock of an endpoint of the stall's second cycle at %s, more than %.1f (%s)" \
    "stall_q against the stall's second cycle" $stall_gap $stall_limit "$stall_register to $stall_endpoint" \
    [format "at %.1f ps against %s at %.1f ps, over %d endpoints" [dict get $arrival $stall_register] \
      $stall_target $stall_target_time $stall_count]

set failures 0
set report [open $reports/clock_arrival_$corner.txt w]
puts $report [format "%-50s %12s %11s  %s" "clock plan at $corner" "figure (ps)" "limit (ps)" verdict]
set details {}
foreach {key fail_line title figure limit who remark} $items {
  lappend details "  $title: $who, $remark"
  if {$figure eq ""} {
    puts $report [format "%-50s %12s %11.1f  %s" $title none $limit none]
    continue
  }
  set over [expr {$figure > $limit}]
  if {$key in $failing_items} {
    set verdict [expr {$over ? "FAIL" : "pass"}]
  } else {
    set verdict [expr {$over ? "over, reported only" : "within, reported only"}]
  }
  puts $report [format "%-50s %12.1f %11.1f  %s" $title $figure $limit $verdict]
  if {$over && $key in $failing_items} {
    puts "FAIL [format $fail_line $figure $corner $limit $who]"
    incr failures
  }
}
puts $report [format "%-50s %12.1f %11s  %s" "top's own registers, mean insertion (information)" $top_mean "" \
  [format "release 1.2 %.1f ps, %+.1f ps, %s %.0f ps" $release_top_mean $release_gap \
    [expr {abs($release_gap) <= $release_tolerance ? "within" : "NOT within"}] $release_tolerance]]
puts $report [join $details \n]
puts $report "  top's own registers: [llength $top_registers], neither in a tile nor an SRAM"
puts $report ""
puts $report "A tile's clock pin is the arrival at the input pins of the cells inside the tile that its"
puts $report "clk port drives; neighbours are the tiles side by side in a row and the two of a column."
puts $report "stall_q against the stall's second cycle: for each stall_q register, every timing endpoint"
puts $report "in the fan-out of its output (register data pins, clock-gate enables and SRAM inputs, in"
puts $report "the tiles, the row controllers and the top) against the clock pin of the endpoint's own"
puts $report "cell (a clock gate's CLK, a register's CLK, an SRAM's clk); the figure is the largest"
puts $report "|stall_q register's clock arrival - endpoint cell's clock arrival| over the register data"
puts $report "pins and SRAM inputs, since the plan's budget counts a clock gate's early clock already."
puts $report "Left out of the fan-out:"
puts $report "  [expr {[dict size $left_out] ? [join [lmap {what count} $left_out {format "%d %s" $count $what}] {, }] : "none"}]"
puts $report ""

puts $report [format "%-36s %9s %14s %10s %14s" "clk at $corner" registers "earliest (ps)" "skew (ps)" "insertion (ps)"]
foreach {title names} [list "every register of the cluster" [dict keys $arrival] \
    "tile port path registers, information" $port_registers] {
  lassign [spread $names] count earliest_time latest_time skew
  puts $report [format "%-36s %9d %14.1f %10.1f %14.1f" $title $count $earliest_time $skew $latest_time]
}
puts $report [format "%-36s %9s %14s %10.1f %14.1f" "limit" "" "" $skew_limit $insertion_limit]
puts $report ""

puts $report [format "%-16s %14s %6s %9s %14s %10s %12s %10s" "tile at $corner" "clock pin (ps)" cells \
  registers "earliest (ps)" "skew (ps)" "latest (ps)" "mean (ps)"]
dict for {tile figures} $tile_spreads {
  lassign $figures count earliest_time latest_time skew mean
  puts $report [format "%-16s %14.1f %6d %9d %14.1f %10.1f %12.1f %10.1f" $tile [dict get $pin_arrival $tile] \
    [dict get $pin_cells $tile] $count $earliest_time $skew $latest_time $mean]
}
puts $report ""
puts $report [format "%-32s %14s" "neighbouring tiles at $corner" "apart (ps)"]
foreach pair $pairs {
  lassign $pair a b gap
  puts $report [format "%-32s %14.1f" "$a and $b" $gap]
}
puts $report ""

puts $report [format "%-20s %9s %12s  %s" "stall_q at $corner" endpoints "widest (ps)" "stall_q register to endpoint (its clock pin at ps)"]
foreach part [lsort -dictionary [dict keys $stall_parts]] {
  lassign [dict get $stall_parts $part] count gap register name target time
  puts $report [format "%-20s %9d %12.1f  %s to %s (%s at %.1f)" $part $count $gap $register $name $target $time]
}
puts $report [format "%-20s %9s %12s" "stall_q by kind" endpoints "widest (ps)"]
foreach kind {"register data pins" "clock-gate enables" "SRAM inputs" "other endpoints"} {
  if {[dict exists $stall_kinds $kind]} {
    lassign [dict get $stall_kinds $kind] count gap register name target time
    puts $report [format "%-20s %9d %12.1f  %s to %s (%s at %.1f)" $kind $count $gap $register $name $target $time]
  }
}
puts $report "stall_q registers: [join [lmap register $stall_q {format "%s at %.1f ps" $register [dict get $arrival $register]}] {, }]"
if {$macros} {
  puts $report "$macros SRAM clock pins are left out of skew and insertion"
}
puts $report ""

# which branch sets the skew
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
set ranked_means [lsort -real -stride 2 -index 1 $means]
lassign [lrange $ranked_means 0 1] first_tile first_mean
lassign [lrange $ranked_means end-1 end] last_tile last_mean
puts $report [format "tiles' means: %.1f ps apart, from %.1f ps (%s) to %.1f ps (%s)" \
  [expr {$last_mean - $first_mean}] $first_mean $first_tile $last_mean $last_tile]
puts $report ""

# the earliest and the latest register, each with its clock branch
foreach {title register} [list earliest $earliest_register latest $latest_register] {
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
