set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : ""}]
if {$mode ni {func shift}} {
  puts "FAIL mode '$mode' is neither func nor shift"
  exit 1
}
set run [expr {$mode eq "func" ? "at" : "in $mode at"}]

# flat_design.tcl names the functional mode, so the run's own mode is set
# again at the moment the constraints are read
proc hand_mode_to_constraints {args} {
  set ::SIGNOFF_MODE $::mode
  set ::env(SIGNOFF_MODE) $::mode
}
trace add execution read_sdc enter hand_mode_to_constraints

source [file join [file dirname [info script]] flat_design.tcl]

# Every register must see the rising edge of its clock. With the kit's library
# the timer passes only the falling edge through a clock gate whose SE is held
# at 1, which leaves the registers behind it reached by the clock yet unchecked.
set blocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[tied_spare_flop [get_cells -of_objects $pin]]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) >= 1e20} {
    lappend blocked [get_full_name $pin]
  }
}
if {[llength $blocked]} {
  puts "no rising clock edge at: [lrange $blocked 0 9]"
  fail "[llength $blocked] register clock pins see no rising clock edge in $mode"
}

# the constraints must hold scan_en as the mode does, seen at the cells that
# each tile's scan_en pin drives
set scan_enable [dict get {func 0 shift 1} $mode]
foreach tile $tiles {
  set loads [get_pins -quiet -of_objects [get_nets -quiet $tile/scan_en]]
  if {![llength $loads]} {
    fail "no cell on the scan_en net of $tile"
  }
  foreach pin $loads {
    set held [sta::pin_sim_logic_value $pin]
    if {$held ne $scan_enable} {
      fail "scan_en reaches [get_full_name $pin] as '$held' in $mode, not $scan_enable"
    }
  }
}

proc names {objects} {
  lmap object $objects {get_full_name $object}
}

proc registers_only {cells} {
  set found {}
  foreach cell $cells {
    if {[dict exists $::register_names [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

# the clock gate above a register, through the buffers of the tree
proc clock_gate_of {register} {
  set pin [get_pins -of_objects $register -filter "is_clock"]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return {}
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return $cell
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return {}
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return {}
}

set register_names {}
foreach cell [all_registers -cells] {
  dict set register_names [get_full_name $cell] 1
}

# each group is a name and the arguments that select its paths
set groups {}
if {$mode eq "shift"} {
  # scan paths: the cluster's scan ports, and every chain across a tile edge
  lappend groups [list "scan chains from the scan_in ports" -from [get_ports scan_in*]]
  lappend groups [list "scan chains to the scan_out ports" -to [get_ports scan_out*]]
  foreach tile $tiles {
    lappend groups [list "scan chains into $tile" -through [get_pins $tile/scan_in*]]
  }
  foreach tile $tiles {
    lappend groups [list "scan chains out of $tile" -through [get_pins $tile/scan_out*]]
  }
} else {
  # stall_q: the registers behind the tiles' stall pins
  set stall_q [registers_only [get_fanin -to [get_pins u_tile_r?c?/stall] -startpoints_only -only_cells]]
  if {![llength $stall_q]} {
    fail "no register drives the tiles' stall pins"
  }
  puts "stall_q registers: [names $stall_q]"

  foreach tile $tiles {
    lappend groups [list "stall cycle 1, $tile stall_req to stall_q" \
      -through [get_pins $tile/stall_req] -to $stall_q]
  }
  foreach tile $tiles {
    lappend groups [list "stall cycle 2, stall_q through $tile stall" \
      -from $stall_q -through [get_pins $tile/stall]]
  }
  set kernel_srams [get_cells -filter "ref_name == fakeram_256x128" *]
  if {[llength $kernel_srams] != 2} {
    fail "[llength $kernel_srams] kernel SRAMs, the row controllers have two"
  }
  foreach sram $kernel_srams {
    lappend groups [list "stall cycle 2, stall_q to [get_full_name $sram] address" \
      -from $stall_q -to [get_pins -of_objects $sram -filter "name =~ addr_in*"]]
  }
  foreach tile $tiles {
    set repeaters [registers_only [get_fanin -to [get_pins $tile/bc_*] -startpoints_only -only_cells]]
    set gates {}
    foreach register $repeaters {
      set gate [clock_gate_of $register]
      if {$gate eq ""} {
        fail "repeater register [get_full_name $register] of $tile has no clock gate"
      }
      dict set gates [get_full_name $gate] $gate
    }
    if {![dict size $gates]} {
      fail "no repeater registers drive the bc pins of $tile"
    }
    set enables [get_pins -of_objects [dict values $gates] -filter "name == ENA"]
    lappend groups [list "stall cycle 2, stall_q to the repeater gates of $tile" -from $stall_q -to $enables]
  }
  lappend groups [list "stall cycle 2, stall_q to every endpoint" -from $stall_q]

  # issue loop: a neighbour's flag through this tile's flag pins to its registers
  set sides {n {1 0} e {0 1} s {-1 0} w {0 -1}}
  foreach tile $tiles {
    regexp {r(\d)c(\d)} $tile -> row column
    dict for {side step} $sides {
      lassign $step down across
      set other u_tile_r[expr {$row + $down}]c[expr {$column + $across}]
      if {$other ni $tiles} {
        continue
      }
      lappend groups [list "issue loop, $other flags into $tile $side pins" \
        -through [get_pins $tile/mb_${side}_in_full*]]
    }
  }
}

# setup and hold at both corners
set checks {max setup min hold}
set failures 0
set table {}
set detail [open $reports/flat_paths_$corner.txt w]
foreach group $groups {
  set title [lindex $group 0]
  set selection [lrange $group 1 end]
  set row [list $title]
  foreach delay {max min} {
    set check [dict get $checks $delay]
    set ends [find_timing_paths {*}$selection -path_delay $delay]
    if {![llength $ends]} {
      puts "FAIL $title: no $check path at $corner"
      incr failures
      lappend row "none"
      continue
    }
    # a later search frees these path ends, so their figures are taken now
    set worst [lindex $ends 0]
    set slack [get_property $worst slack]
    set from [get_full_name [get_property $worst startpoint]]
    set to [get_full_name [get_property $worst endpoint]]
    lappend row [format %.1f $slack]
    puts $detail "$title, $check at $corner"
    sta::redirect_string_begin
    report_checks {*}$selection -path_delay $delay -format full_clock_expanded -digits 1
    puts $detail [sta::redirect_string_end]
    if {$slack < 0} {
      puts "FAIL $title: $check slack [format %.1f $slack] ps at $corner, $from to $to"
      incr failures
    }
  }
  lappend table $row
}

# every endpoint, by the part of the cluster that it lies in
set parts [linsert $tiles 0 top]
set labels [list top "endpoints of the top"]
foreach tile $tiles {
  lappend labels $tile "endpoints in $tile"
}
foreach part $parts {
  foreach delay {max min} {
    set checked($part,$delay) 0
    set worst_at($part,$delay) {}
  }
}
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  if {![regexp {^(u_tile_r\dc\d)/} $name -> part]} {
    set part top
  }
  foreach delay {max min} {
    set slack [get_property $pin slack_$delay]
    if {$slack eq "INF"} {
      continue
    }
    if {![string is double -strict $slack]} {
      fail "cannot read the slack at $name: $slack"
    }
    incr checked($part,$delay)
    if {$worst_at($part,$delay) eq "" || $slack < [lindex $worst_at($part,$delay) 0]} {
      set worst_at($part,$delay) [list $slack $pin]
    }
  }
}

# the walk must find the timer's own worst slack
foreach delay {max min} {
  set found {}
  foreach part $parts {
    if {$worst_at($part,$delay) ne ""} {
      lappend found [lindex $worst_at($part,$delay) 0]
    }
  }
  if {![llength $found]} {
    fail "no endpoint has a [dict get $checks $delay] check at $corner"
  }
  set lowest [tcl::mathfunc::min {*}$found]
  set overall [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  if {abs($lowest - $overall) > 0.05} {
    fail "the endpoints' worst [dict get $checks $delay] slack [format %.2f $lowest] ps is not the timer's [format %.2f $overall] ps"
  }
  set checked(cluster,$delay) [tcl::mathop::+ {*}[lmap part $parts {set checked($part,$delay)}]]
  set worst_at(cluster,$delay) [list $overall]
}

# the worst path of each part
set traced {}
foreach part $parts {
  foreach delay {max min} {
    set check [dict get $checks $delay]
    set label [dict get $labels $part]
    if {$worst_at($part,$delay) eq ""} {
      puts "FAIL $label: no $check check at $corner"
      incr failures
      continue
    }
    lassign $worst_at($part,$delay) slack pin
    set to [get_full_name $pin]
    set ends [find_timing_paths -to $pin -path_delay $delay]
    if {![llength $ends]} {
      fail "no $check path to $to, whose slack is $slack ps"
    }
    set from [get_full_name [get_property [lindex $ends 0] startpoint]]
    lappend traced [list $part $check $slack $from $to]
    puts $detail "worst $check path of the $label at $corner"
    sta::redirect_string_begin
    report_checks -to $pin -path_delay $delay -format full_clock_expanded -digits 1 \
      -fields {input_pins slew capacitance fanout net}
    puts $detail [sta::redirect_string_end]
    if {$slack < 0} {
      puts "FAIL $label: $check slack [format %.1f $slack] ps at $corner, $from to $to"
      incr failures
    }
  }
}

# the worst few paths over the whole cluster
set shown 8
set ranked {}
foreach delay {max min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count $shown -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $ends 0 [expr {$shown - 1}]] {
    lappend ranked [list [dict get $checks $delay] [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}
close $detail

set summary [open $reports/flat_timing_$corner.txt w]
puts $summary [format "%-64s %12s %12s" "path $run $corner" "setup (ps)" "hold (ps)"]
foreach row $table {
  puts $summary [format "%-64s %12s %12s" {*}$row]
}
puts $summary ""
puts $summary [format "%-24s %14s %12s %14s %12s" "endpoints $run $corner" "setup checks" "setup (ps)" "hold checks" "hold (ps)"]
foreach part [concat $parts cluster] {
  set row [list $part]
  foreach delay {max min} {
    lappend row $checked($part,$delay) [expr {$worst_at($part,$delay) eq "" ? "none" : [format %.1f [lindex $worst_at($part,$delay) 0]]}]
  }
  puts $summary [format "%-24s %14d %12s %14d %12s" {*}$row]
}
puts $summary ""
puts $summary "worst endpoint of each part $run $corner"
foreach line $traced {
  lassign $line part check slack from to
  puts $summary [format "%-12s %-5s %8.1f  %s to %s" $part $check $slack $from $to]
}
puts $summary ""
puts $summary "worst paths of the cluster $run $corner"
foreach line $ranked {
  lassign $line check slack from to
  puts $summary [format "%-5s %8.1f  %s to %s" $check $slack $from $to]
}
close $summary
puts [read [open $reports/flat_timing_$corner.txt]]

if {$failures} {
  puts "flat timing $run $corner: FAIL"
  exit 1
}
puts "flat timing $run $corner: PASS"
