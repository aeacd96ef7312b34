source [file join [file dirname [info script]] corners.tcl]
read_db $::env(RESULTS_DIR)/3_2_detail_place.odb
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}
read_sdc $::env(CLUSTER_SDC)
source [file join [file dirname [info script]] budgets.tcl]

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM and tile clocks off the tree builder
# The builder would give the six SRAMs a tree of their own, clocked well ahead of the registers
# around them, so their clock pins are taken off here and hung on the register tree afterwards.
# The tiles get a tree of their own below, built alike on every branch.
set srams_off {}
set tiles_off {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram_* $master]} {
    [$inst findITerm clk] disconnect
    lappend srams_off $inst
  } elseif {$master eq "pec_tile"} {
    [$inst findITerm clk] disconnect
    lappend tiles_off $inst
  }
}

# Compute and apb trees. Left to itself, the builder filled leaf clusters to 12 or 13 sinks on one
# placement and to 17 to 24 on a nearly equal one, which cost the top 0.18 mW of clock power, so the
# clusters are bounded here: 24 sinks within 60 um, which a leaf meets at the 50 ps slew.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -max_skew 20 -max_slew 50 -sink_clustering_size 24 -sink_clustering_max_diameter 60

# a net is on the register tree when only buffers stand between it and the clock port
proc ungated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# port budgets count from the mean arrival at the registers, which exists only now
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
estimate_parasitics -placement

# Each SRAM clock gets a buffer of its own at its pin, fed from a nearby net of the register tree.
# The ten nets whose arrival, with a guess for the buffer and its wire (40 ps and 0.35 ps an um),
# comes nearest the registers' mean are each tried on the placement's estimate, and the SRAM keeps
# the one that brings its clock pin nearest the mean.
set register_pins [get_pins -of_objects [all_registers -clock clk -cells] -filter "is_register_clock == 1"]
set sum 0.0
foreach pin $register_pins {
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$sum / [llength $register_pins]}]
set tree_nets {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm Y] getNet]
    if {[ungated $net]} {
      lappend tree_nets [list $inst $net [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
    }
  }
}
utl::report [format "register tree: %d ungated nets, mean arrival at the registers %.1f ps" [llength $tree_nets] $mean]
set sram_buffer [$db findMaster BUFx4_ASAP7_75t_L]
foreach sram $srams_off {
  lassign [[$sram findITerm clk] getAvgXY] found x y
  set ranked {}
  foreach candidate $tree_nets {
    lassign $candidate driver net arrival
    set distance 1e12
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found ix iy
      set distance [expr {min($distance, (abs($ix - $x) + abs($iy - $y)) / double($dbu))}]
    }
    lappend ranked [list [expr {abs($arrival + 40.0 + 0.35 * $distance - $mean) + 0.1 * $distance}] $net $distance]
  }
  if {![llength $ranked]} {
    utl::error FLW 20 "no net of the register tree for [$sram getName]"
  }
  set name clkbuf_sram_[string map {. _} [$sram getName]]
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  set sram_net [odb::dbNet_create $block ${name}_clk]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  [$sram findITerm clk] connect $sram_net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set best ""
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 9] {
    lassign $entry cost net distance
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set arrival [get_property [get_pins [$sram getName]/clk] arrival_max_rise]
    if {$best eq "" || abs($arrival - $mean) < abs([lindex $best 1] - $mean)} {
      set best [list $net $arrival $distance]
    }
  }
  lassign $best net arrival distance
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  utl::report [format "%s clock buffered from %s, %.1f um away: its pin at %.1f ps" [$sram getName] \
    [$net getName] $distance $arrival]
}
estimate_parasitics -placement

# Tile clock tree
# Every tile clock pin gets the same cells, levels and lengths of wire from one trunk buffer, so that
# the tiles stay matched at every corner. The tiles block M1 to M6, so horizontal runs lie in the
# channel between the rows and below the lower row, and vertical ones in the column channels: the
# trunk sits in the row channel at the centre, one buffer in each outer column channel halfway
# between the rows, and one per row and column pair on the row's line, which drives the two pins.
# Each cell is sized to its load: a line buffer drives two tile clock pins of 4.5 fF (the tile's
# timing model) over some 80 um of wire, an x4's load; the buffer halfway drives two x4 inputs over
# some 95 um, and the trunk two x8 inputs over some 170 um. The first build of release 1.3 used
# x16f, x12 and x12, and the tile tree drew 0.090 mW there.
if {[llength $tiles_off] != 8} {
  utl::error FLW 21 "[llength $tiles_off] tiles found, eight expected"
}
set tile_pins {}
foreach tile $tiles_off {
  lassign [[$tile findITerm clk] getAvgXY] found x y
  lappend tile_pins [list $tile $x $y]
}
set columns [lsort -unique -integer [lmap pin $tile_pins {lindex $pin 1}]]
set rows [lsort -unique -integer [lmap pin $tile_pins {lindex $pin 2}]]
if {[llength $columns] != 4 || [llength $rows] != 2} {
  utl::error FLW 22 "tile clock pins lie on [llength $columns] columns and [llength $rows] rows, four and two expected"
}
set below [expr {round(1.5 * $dbu)}]
set lines [lmap y $rows {expr {$y - $below}}]
set pairs [list [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}] [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]]
set halfway [expr {([lindex $lines 0] + [lindex $lines 1]) / 2}]

proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  set rule [$block findNonDefaultRule CTS_NDR_0]
  if {$rule ne "NULL"} {
    $net setNonDefaultRule $rule
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

set root [$block findInst clkbuf_0_clk]
set root_net [[$root findITerm Y] getNet]
set trunk_net [clock_buffer clkbuf_tile_trunk BUFx12_ASAP7_75t_L \
  [expr {([lindex $pairs 0] + [lindex $pairs 1]) / 2}] [lindex $lines 1] $root_net]
set trunk [$block findInst clkbuf_tile_trunk]
foreach pair_x $pairs pair {01 23} {
  set pair_net [clock_buffer clkbuf_tile_c$pair BUFx8_ASAP7_75t_L $pair_x $halfway $trunk_net]
  foreach line $lines row {0 1} {
    set line_net [clock_buffer clkbuf_tile_r${row}c$pair BUFx4_ASAP7_75t_L $pair_x $line $pair_net]
    foreach pin $tile_pins {
      lassign $pin tile x y
      if {$y == [lindex $rows $row] && abs($x - $pair_x) < abs([lindex $columns 1] - [lindex $columns 0])} {
        [$tile findITerm clk] connect $line_net
      }
    }
  }
}
foreach tile $tiles_off {
  if {[[$tile findITerm clk] getNet] eq "NULL"} {
    utl::error FLW 23 "[$tile getName] got no branch of the tile clock tree"
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# The tiles' registers sit behind their own insertion, the mean of the timing model's shortest and
# longest clock path. Where they come out later than the top's registers, buffers at the root of
# the register tree hold it back by the difference, one at a time; where earlier, the trunk is fed
# from a later net of the register tree. Only the last buffer of the chain drives the tree, so the
# others are small, for their power.
proc model_clock_path {liberty type} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set pattern "timing_type : $type;"
  append pattern {\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)}
  if {![regexp $pattern $text -> delay]} {
    utl::error FLW 24 "no $type in $liberty"
  }
  return $delay
}
set tile_insertion [expr {([model_clock_path $::env(TILE_LIB) min_clock_tree_path] + \
  [model_clock_path $::env(TILE_LIB) max_clock_tree_path]) / 2.0}]
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set tile_clock_pins [get_pins -of_objects [get_cells u_tile_r?c?] -filter "name == clk"]
set gap [expr {[mean_arrival $tile_clock_pins] + $tile_insertion - [mean_arrival $register_pins]}]
utl::report [format "tile registers %.1f ps after the top's registers, with the tiles' insertion of %.1f ps" \
  $gap $tile_insertion]

lassign [$root getLocation] rx ry
set delays 0
set held $root_net
while {$gap > 20.0} {
  if {$delays == 8} {
    utl::error FLW 25 [format "tile registers still %.1f ps after the top's with eight buffers at the root" $gap]
  }
  set name clkbuf_register_delay_$delays
  set inst [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  foreach iterm [$held getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ne "clkbuf_tile_trunk"} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$inst findITerm A] connect $held
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {$rx + ($delays + 1) * round(2.0 * $dbu)}] $ry
  $inst setPlacementStatus PLACED
  if {$delays > 0} {
    [$block findInst clkbuf_register_delay_[expr {$delays - 1}]] swapMaster [$db findMaster BUFx4_ASAP7_75t_L]
  }
  set held $net
  incr delays
  detailed_placement
  estimate_parasitics -placement
  set gap [expr {[mean_arrival $tile_clock_pins] + $tile_insertion - [mean_arrival $register_pins]}]
  utl::report [format "register tree held back by %d buffers: tile registers %.1f ps after the top's" $delays $gap]
}

if {$gap < -20.0} {
  set wanted [expr {[get_property [get_pins clkbuf_0_clk/Y] arrival_max_rise] - $gap}]
  lassign [$trunk getLocation] tx ty
  set best ""
  set best_cost 1e12
  foreach candidate $tree_nets {
    lassign $candidate driver net arrival
    set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
    lassign [[$driver findITerm Y] getAvgXY] found dx dy
    set distance [expr {(abs($dx - $tx) + abs($dy - $ty)) / double($dbu)}]
    set cost [expr {abs($arrival - $wanted) + 0.2 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $arrival]
    }
  }
  lassign $best net arrival
  [$trunk findITerm A] disconnect
  [$trunk findITerm A] connect $net
  estimate_parasitics -placement
  set gap [expr {[mean_arrival $tile_clock_pins] + $tile_insertion - [mean_arrival $register_pins]}]
  utl::report [format "tile clock tree fed from %s, which switches at %.1f ps: tile registers %.1f ps after the top's" \
    [$net getName] $arrival $gap]
}
utl::report [format "tile clock pins at %.1f ps, top registers' mean %.1f ps" [mean_arrival $tile_clock_pins] \
  [mean_arrival $register_pins]]

# repair must neither resize the tile tree nor buffer its nets
foreach inst [$block getInsts] {
  if {[string match clkbuf_tile_* [$inst getName]] || [string match clkbuf_register_delay_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
source [file join [file dirname [info script]] budgets.tcl]

# shift paths get hold repair only with scan enable free
unset_case_analysis [get_ports scan_en]

# The top's registers with setup to spare take the RVT scan flip-flop. At TT its clock pin draws
# 4 to 7 % less energy an edge than the LVT one at the leaves' 20 to 40 ps of slew, and its clock
# pin is 3 % smaller (the kits' TT tables). In release 1.3's split the registers drew 2.50 of the
# top's own 5.56 mW, 2.34 of it internal power, which a register spends mostly on its clock edges. At SS its clock to
# output is 18 to 27 ps slower, so a register moves only where the paths from its output keep
# 60 ps and those into it 30 ps on the estimate; repair after the tree sees the rest.
set rvt_flop [$db findMaster SDFHx1_ASAP7_75t_R]
set flops 0
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L" || [$inst isDoNotTouch]} {
    continue
  }
  incr flops
  set name [$inst getName]
  set out [get_property [get_pins $name/QN] slack_max]
  set in [get_property [get_pins $name/D] slack_max]
  if {$out > 60.0 && $in > 30.0} {
    $inst swapMaster $rvt_flop
    incr moved
  }
}
utl::report "$moved of $flops scan flip-flops of the top take the RVT cell"
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_clock_latency -digits 1 > $reports/cts_latency_before_repair.rpt
report_clock_skew -setup -digits 1 >> $reports/cts_latency_before_repair.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup at the slow corner only. Hold waits for the routed and extracted wires, because the tree's
# arrivals on estimated wires are off by up to 40 ps, and buffers put in for them stay.
repair_design
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency -digits 1 > $reports/cts_latency.rpt
report_clock_skew -setup -digits 1 >> $reports/cts_latency.rpt
report_clock_skew -hold -digits 1 >> $reports/cts_latency.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $reports/cts_hold.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
set clock_report cts_clock.txt
source [file join [file dirname [info script]] report_clock.tcl]

write_db $::env(RESULTS_DIR)/4_cts.odb
