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

set level [setting GRADE_LEVEL]
if {$level ni {tile cluster}} {
  fail "level $level is neither tile nor cluster"
}
set corner [setting CORNER]
if {$corner ni {SS FF}} {
  fail "corner $corner is neither SS nor FF"
}
set sdc [input_file GRADE_SDC]
set table_path [setting GRADE_TSV]
set paths_path [setting GRADE_PATHS]
file mkdir [file dirname $table_path] [file dirname $paths_path]

# load the level
if {$level eq "cluster"} {
  # the flat loader reads its constraints from FLAT_SDC and does every check of the flat run
  set ::env(FLAT_SDC) $sdc
  source [file join [file dirname [info script]] .. checks flat_design.tcl]
  set design_inputs [list $tile_netlist $cluster_netlist $tile_spef $cluster_spef]
} else {
  set platform [setting PLATFORM_DIR]
  set netlist [input_file TILE_NETLIST]
  set spef [input_file TILE_SPEF]
  set sequential [setting TILE_LIBERTY]
  set role [dict get {SS slow FF fast} $corner]

  # the kit's logic cells and sign-off's copy of the sequential ones, as sign-off reads them
  suppress_msg 1212
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz} {
      set library $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
      if {![file readable $library]} {
        fail "cannot read $library"
      }
      read_liberty $library
    }
    set library $sequential/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    if {![file readable $library]} {
      fail "cannot read $library"
    }
    read_liberty $library
  }

  read_verilog $netlist
  if {![link_design pec_tile]} {
    fail "pec_tile does not link"
  }

  sta::redirect_string_begin
  set failed [catch {read_spef $spef} error]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "reading $spef: $error"
  }
  set warnings [regexp -all -line -inline {^Warning.*$} $text]
  if {[llength $warnings]} {
    puts [join [lrange $warnings 0 9] \n]
    fail "[llength $warnings] warnings reading $spef"
  }

  # Spare cells and unused outputs have no wire, so only a driver with a load counts as missing.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {[regexp -all {Found \d+} $annotation] != 2} {
    fail "cannot read the annotation report"
  }
  set missing {}
  sta::redirect_string_begin
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet [string map {[ \[ ] \]} $name]]}]
    if {![llength $net]} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] || [llength $outputs]} {
      lappend missing $name
    }
  }
  sta::redirect_string_end
  if {[llength $missing]} {
    puts "without parasitics: [lrange $missing 0 9]"
    fail "[llength $missing] loaded drivers have no parasitics"
  }

  foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE func] {
    set ::$name $value
    set ::env($name) $value
  }
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  set ::clock_tree_built 1
  read_sdc $sdc
  if {![get_property [get_clocks clk] is_propagated]} {
    fail "clk is not propagated after the constraints"
  }
  set design_inputs [list $netlist $spef]
}
puts "note: $level loaded at $corner with $sdc"

# setup binds at SS, hold at both corners
set checks [expr {$corner eq "SS" ? {max min} : {min}}]

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

proc master_of {instance} {
  get_property $instance ref_name
}

# Stage registers of the tile's top level are named by their pipeline stage, the rest by
# the chain of instances down to the last u_ one. A clock gate counts for its owner.
set stage_units {
  w_product "u_mac write-back" w_mac_ "u_mac write-back" w_alu_ "u_alu write-back"
  w_ "W register" u_write_gate "W register" e_mac_ "u_mac operands (E)" e_operand "u_alu operands (E)"
  e_bypass "u_alu operands (E)" e_ "E register" u_execute_gate "E register" d_ "D register"
  u_decode_gate "D register" g_fill_out "g_fill_out" col_out_ "result register" u_result_gate "result register"
  busy_ "status" simd_mode "status" spare_ "spare cells"
}

proc unit_of {name} {
  set prefix ""
  set in_tile [expr {$::level eq "tile"}]
  if {[regexp {^(u_tile_r\dc\d)/(.*)$} $name -> tile name]} {
    set prefix "u_tile_r?c?."
    set in_tile 1
  }
  regsub {/[^/]*$} $name "" instance
  regsub {\$.*$} $instance "" instance
  regsub -all {\[\d+\]} $instance "" instance
  set parts [split $instance .]
  if {[lindex $parts end] eq "u_icg"} {
    set parts [lrange $parts 0 end-1]
    if {[llength $parts] > 1 && [string match u_*gate [lindex $parts end]]} {
      set parts [lrange $parts 0 end-1]
    }
  }
  set last -1
  for {set index 0} {$index < [llength $parts]} {incr index} {
    if {[string match u_* [lindex $parts $index]]} {
      set last $index
    }
  }
  if {$in_tile && ($last < 0 || [llength $parts] == 1)} {
    foreach {start unit} $::stage_units {
      if {[string match $start* [lindex $parts 0]]} {
        return $prefix$unit
      }
    }
    return $prefix[lindex $parts 0]
  }
  if {$last < 0} {
    return "top [lindex $parts 0]"
  }
  return $prefix[join [lrange $parts 0 $last] .]
}

proc port_group {name} {
  regsub -all {\[\d+\]} $name "" name
  regsub {^mb_[nesw]_} $name "mb_?_" name
  return $name
}

proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    return $vt
  }
  return other
}

proc drive_of {master} {
  if {[regexp {x(p?)(\d+)f?_ASAP7} $master -> fraction digits]} {
    return [expr {$fraction eq "" ? double($digits) : double("0.$digits")}]
  }
  return ""
}

# Figures of every path end are read out before any later search, which frees them.
proc read_ends {ends} {
  set found {}
  foreach end $ends {
    set points {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      lappend points [list $pin [get_property $point arrival]]
    }
    lappend found [list [get_property $end slack] [$end check_role] [ps [$end target_clk_delay]] \
      [ps [$end clk_skew]] [get_property $end startpoint] [get_property $end endpoint] $points]
  }
  return $found
}

proc classify {role start_cell end_cell} {
  if {[string match recovery* $role] || [string match removal* $role]} {
    return recovery-removal
  }
  if {$end_cell ne "" && [string match ICG* [master_of $end_cell]]} {
    return clock-gate-enable
  }
  foreach cell [list $start_cell $end_cell] {
    if {$cell ne "" && [string match fakeram* [master_of $cell]]} {
      return macro
    }
  }
  set from [expr {$start_cell eq "" ? "input" : "reg"}]
  set to [expr {$end_cell eq "" ? "output" : "reg"}]
  return $from-to-$to
}

proc describe {kind check figures} {
  lassign $figures slack role capture timer_skew start_pin end_pin points
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set start_cell [expr {[$start_pin is_top_level_port] ? "" : [get_cells -of_objects $start_pin]}]
  set end_cell [expr {[$end_pin is_top_level_port] ? "" : [get_cells -of_objects $end_pin]}]
  set type [classify $role $start_cell $end_cell]

  # the launch register's clock arrival, late for setup and early for hold
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set launch -
  set launch_delay 0
  if {$start_cell ne "" && [llength $points]} {
    set clock_pin [lindex [get_pins -quiet -of_objects $start_cell -filter "is_clock"] 0]
    if {$clock_pin ne ""} {
      set arrival [get_property $clock_pin arrival_${side}_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
        set launch [format %.2f $arrival]
        set launch_delay [expr {[lindex $points 0 1] - $arrival}]
      }
    }
  }

  # cells and nets along the data path
  set cell_delay $launch_delay
  set net_delay 0
  set wire_cap 0
  set pin_cap 0
  set scene [sta::cmd_scene]
  set cells {}
  set slowest [list "" 0]
  set longest [list "" 0]
  set previous ""
  foreach point $points {
    lassign $point pin arrival
    set name [get_full_name $pin]
    set cell [expr {[$pin is_top_level_port] ? "" : [get_full_name [get_cells -of_objects $pin]]}]
    if {$cell ne "" && $cell ni $cells} {
      lappend cells $cell
    }
    if {$previous ne ""} {
      lassign $previous previous_cell previous_name previous_arrival
      set step [expr {$arrival - $previous_arrival}]
      if {$cell ne "" && $cell eq $previous_cell} {
        set cell_delay [expr {$cell_delay + $step}]
        set stage_delay($cell) [expr {[info exists stage_delay($cell)] ? $stage_delay($cell) + $step : $step}]
      } else {
        set net_delay [expr {$net_delay + $step}]
        if {$step > [lindex $longest 1]} {
          set longest [list $previous_name $step]
        }
        if {[$previous_pin is_top_level_port]} {
          set net [get_nets -quiet [string map {[ \[ ] \]} $previous_name]]
        } else {
          set net [get_nets -quiet -of_objects $previous_pin]
        }
        if {[llength $net] == 1} {
          set wire_cap [expr {$wire_cap + [$net wire_capacitance $scene $side]}]
          set pin_cap [expr {$pin_cap + [$net pin_capacitance $scene $side]}]
        }
      }
    }
    set previous [list $cell $name $arrival]
    set previous_pin $pin
  }
  if {$start_cell ne ""} {
    set stage_delay([get_full_name $start_cell]) $launch_delay
  }
  # the capturing register is an end, not a stage
  if {$end_cell ne ""} {
    set cells [lsearch -all -inline -not -exact $cells [get_full_name $end_cell]]
  }
  set depth [expr {[llength $cells] - ($start_cell ne "" && [llength $cells] ? 1 : 0)}]

  set counts {L 0 R 0 SL 0 other 0}
  set drives {}
  foreach cell $cells {
    set master [master_of [get_cells $cell]]
    dict incr counts [vt_of $master]
    set drive [drive_of $master]
    if {$drive ne ""} {
      lappend drives $drive
    }
    if {[info exists stage_delay($cell)] && $stage_delay($cell) > [lindex $slowest 1]} {
      set slowest [list $cell $stage_delay($cell)]
    }
  }
  set mean_drive [expr {[llength $drives] ? [format %.2f [expr {[tcl::mathop::+ {*}$drives] / [llength $drives]}]] : "-"}]
  set slowest_master [expr {[lindex $slowest 0] eq "" ? "-" : [master_of [get_cells [lindex $slowest 0]]]}]
  # between two registers only, since a port's delay has no launch or capture clock of its own
  set skew -
  if {$start_cell ne "" && $end_cell ne ""} {
    set skew [format %.2f [expr {$timer_skew + $::uncertainty($check)}]]
  }
  set unit [expr {$end_cell eq "" ? "port [port_group $end]" : [unit_of $end]}]
  set start_unit [expr {$start_cell eq "" ? "port [port_group $start]" : [unit_of $start]}]

  list $kind $check $end $start [format %.2f $slack] $type $unit $start_unit $depth \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] [dict get $counts other] $mean_drive \
    [format %.2f $cell_delay] [format %.2f $net_delay] [format %.2f [expr {$wire_cap * 1e15}]] \
    [format %.2f [expr {$pin_cap * 1e15}]] $launch $capture $skew \
    [expr {[lindex $slowest 0] eq "" ? "-" : [lindex $slowest 0]}] $slowest_master [format %.2f [lindex $slowest 1]] \
    [expr {[lindex $longest 0] eq "" ? "-" : [lindex $longest 0]}] [format %.2f [lindex $longest 1]]
}

set columns {kind check endpoint startpoint slack_ps type unit start_unit depth cells_L cells_R cells_SL cells_other
  mean_drive cell_ps net_ps wire_fF pin_fF launch_ps capture_ps skew_ps slowest_cell slowest_master slowest_ps longest_net_from longest_net_ps}
set rows {}
set worst {}
set paths [open $paths_path w]
puts $paths "generated by scripts/grade_timing.tcl: $level at $corner with [file tail $sdc]"

proc report_path {title selection delay} {
  puts $::paths "\n$title"
  sta::redirect_string_begin
  report_checks {*}$selection -path_delay $delay -format full_clock_expanded -digits 1 \
    -fields {input_pins slew capacitance fanout net}
  set text [sta::redirect_string_end]
  puts $::paths $text
  return $text
}

# every failing endpoint
foreach delay $checks {
  set check [dict get {max setup min hold} $delay]
  set ends [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack]
  set figures [lmap figure [read_ends $ends] {expr {[lindex $figure 0] < 0 ? $figure : [continue]}}]

  # the walk must agree with the timer's own worst slack and count of failing endpoints
  set overall [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  set count [sta::endpoint_violation_count $delay]
  if {[llength $figures] != $count} {
    fail "[llength $figures] failing $check endpoints found, the timer counts $count"
  }
  if {[llength $figures] && abs([lindex $figures 0 0] - $overall) > 0.05} {
    fail "worst $check slack [lindex $figures 0 0] ps found, the timer gives $overall ps"
  }
  lappend worst $check [format %.2f $overall] $count

  # The timer's clock skew counts the uncertainty in, and only the report shows it apart from the
  # reconvergence credit. Every clock carries the same uncertainty, so the worst path's stands for all.
  set worst_end [lindex [read_ends [find_timing_paths -path_delay $delay -sort_by_slack]] 0 5]
  set text [report_path "worst $check path of $level at $corner" [list -to $worst_end] $delay]
  if {![regexp -line {(-?[\d.]+)\s+-?[\d.]+\s+clock uncertainty$} $text -> uncertainty($check)]} {
    fail "no clock uncertainty in the worst $check path's report"
  }

  foreach figure $figures {
    lappend rows [describe fail $check $figure]
  }
}

# worst path from each input port group and to each output port group
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set groups {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] ni {input output} || [dict exists $clock_ports $name]} {
    continue
  }
  dict lappend groups [list [get_property $port direction] [port_group $name]] $port
}
foreach key [lsort [dict keys $groups]] {
  lassign $key direction group
  set way [expr {$direction eq "input" ? "-from" : "-to"}]
  set label [expr {$direction eq "input" ? "from $group" : "to $group"}]
  foreach delay $checks {
    set check [dict get {max setup min hold} $delay]
    set ends [find_timing_paths $way [dict get $groups $key] -path_delay $delay -sort_by_slack]
    if {![llength $ends]} {
      lappend rows [concat [list "port $label" $check - - none] [lrepeat [expr {[llength $columns] - 5}] -]]
      continue
    }
    lappend rows [describe "port $label" $check [lindex [read_ends $ends] 0]]
  }
}

# the cluster's reset into each tile, and its worst path that ends in the top
if {$level eq "cluster"} {
  set reset [get_pins -quiet {u_reset_clk.stage2$_DFF_PN0_/QN}]
  if {[llength $reset] != 1} {
    fail "no output pin of u_reset_clk.stage2"
  }
  set worst_reset {}
  foreach tile $tiles {
    foreach delay $checks {
      set check [dict get {max setup min hold} $delay]
      set ends [find_timing_paths -from $reset -through [get_pins $tile/rst_n] -path_delay $delay -sort_by_slack]
      if {![llength $ends]} {
        fail "no $check path from u_reset_clk.stage2 through $tile/rst_n"
      }
      set figure [lindex [read_ends $ends] 0]
      set row [describe "reset $tile" $check $figure]
      lappend rows $row
      if {$delay eq [lindex $checks 0] && ($worst_reset eq "" || [lindex $row 4] < [lindex $worst_reset 1])} {
        set worst_reset [list $tile [lindex $row 4] [lindex $figure 5]]
      }
    }
  }
  lassign $worst_reset tile - end_pin
  report_path "worst [dict get {max setup min hold} [lindex $checks 0]] path from u_reset_clk.stage2 through $tile/rst_n at $corner" \
    [list -from $reset -through [get_pins $tile/rst_n] -to $end_pin] [lindex $checks 0]

  # data, asynchronous and clock gate enable pins of the top, its srams' inputs and its outputs
  set top_ends {}
  set candidates [concat [all_registers -data_pins] [all_registers -async_pins] [all_outputs] \
    [get_pins -quiet -filter "name == ENA" */*] \
    [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*" *] -filter "direction == input"]]
  foreach pin $candidates {
    set name [get_full_name $pin]
    if {![string match u_tile_r?c?/* $name]} {
      dict set top_ends $name $pin
    }
  }
  set top_ends [dict values $top_ends]
  foreach delay $checks {
    set check [dict get {max setup min hold} $delay]
    set ends [find_timing_paths -to $top_ends -path_delay $delay -sort_by_slack]
    if {![llength $ends]} {
      fail "no $check path ends in the top"
    }
    set figure [lindex [read_ends $ends] 0]
    lappend rows [describe "top worst" $check $figure]
    report_path "worst $check path that ends in the top at $corner" [list -to [lindex $figure 5]] $delay
  }
}
close $paths

set table [open $table_path w]
puts $table "# generated by scripts/grade_timing.tcl"
puts $table "# level $level corner $corner sdc $sdc"
puts $table "# inputs [join $design_inputs { }]"
foreach {check slack count} $worst {
  puts $table "# worst $check $slack failing $count"
}
puts $table [join $columns \t]
foreach row $rows {
  puts $table [join $row \t]
}
puts $table "# end [llength $rows] rows"
close $table

foreach {check slack count} $worst {
  puts "$level at $corner: $check worst $slack ps, $count failing endpoints"
}
puts "grade timing of $level at $corner: DONE"
