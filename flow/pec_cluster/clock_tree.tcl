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

# SRAM clocks off the tree builder's macro tree
# The builder would give the six SRAMs a tree of their own, clocked well ahead of the registers
# around them, so their clock pins are taken off here and hung on the register tree afterwards.
set srams_off {}
foreach inst [$block getInsts] {
  if {[string match fakeram_* [[$inst getMaster] getName]]} {
    [$inst findITerm clk] disconnect
    lappend srams_off $inst
  }
}

# compute and apb trees, with the spare flip-flops free for the builder
source [file join [file dirname [info script]] .. spares.tcl]
spare_flops_hold 0
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -max_skew 20 -max_slew 50
spare_flops_hold 1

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

# Each SRAM clock gets a buffer of its own at its pin, fed from a nearby net of the register tree
# whose arrival, with the 70 ps that the buffer and its wire add, comes near the registers' mean.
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
set sram_buffer_delay 70.0
foreach sram $srams_off {
  lassign [[$sram findITerm clk] getAvgXY] found x y
  set best ""
  set best_cost 1e12
  foreach candidate $tree_nets {
    lassign $candidate driver net arrival
    set distance 1e12
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found ix iy
      set distance [expr {min($distance, (abs($ix - $x) + abs($iy - $y)) / double($dbu))}]
    }
    set cost [expr {abs($arrival + $sram_buffer_delay - $mean) + 0.5 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $driver $net $distance $arrival]
    }
  }
  if {$best eq ""} {
    utl::error FLW 20 "no net of the register tree for [$sram getName]"
  }
  lassign $best driver net distance arrival
  set name clkbuf_sram_[string map {. _} [$sram getName]]
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  set sram_net [odb::dbNet_create $block ${name}_clk]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $sram_net
  [$sram findITerm clk] connect $sram_net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  utl::report [format "%s clock buffered from %s, %.1f um away, which switches at %.1f ps" [$sram getName] \
    [$net getName] $distance $arrival]
}
global_connect
detailed_placement
estimate_parasitics -placement
source [file join [file dirname [info script]] budgets.tcl]

# shift paths get hold repair only with scan enable free
unset_case_analysis [get_ports scan_en]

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
