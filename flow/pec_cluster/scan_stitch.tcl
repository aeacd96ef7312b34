set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

proc drive_port {name net} {
  set bterm [$::block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set tie [[lindex [$old getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# tile chains go straight to the cluster ports
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pec_tile"} {
    lappend tiles $inst
  }
}
set tile_chains [llength [lsearch -all -regexp [lmap mterm [[[lindex $tiles 0] getMaster] getMTerms] {$mterm getName}] {^scan_in\[}]]
set top_first [expr {8 * $tile_chains}]
set top_chains [expr {[llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in\[}]] - $top_first}]
foreach inst $tiles {
  regexp {r([01])c([0-3])$} [$inst getName] -> r c
  for {set k 0} {$k < $tile_chains} {incr k} {
    set chain [expr {$tile_chains * (4 * $r + $c) + $k}]
    set scan_in [$inst findITerm "scan_in\[$k\]"]
    set net [port_net "scan_in\[$chain\]"]
    if {[$scan_in getNet] ne $net} {
      $scan_in disconnect
      $scan_in connect $net
    }
    drive_port "scan_out\[$chain\]" [output_net [$inst findITerm "scan_out\[$k\]"] "tile_scan_out_$chain"]
  }
}

# the top's own scan flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port $inst]
  if {$clock eq ""} {
    utl::error FLW 10 "no clock port found behind [$inst getName]"
  }
  dict lappend domains $clock $inst
}

# one chain for each 400 flops of pclk, the rest of the top's own for clk, west to east
set first $top_first
set chains_left $top_chains
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain clock flops head tail"
set clocks [lsort [dict keys $domains]]
if {"clk" in $clocks} {
  set clocks [concat [lsearch -all -inline -not -exact $clocks clk] clk]
}
foreach clock $clocks {
  set flops [dict get $domains $clock]
  if {$clock eq "clk"} {
    set count $chains_left
  } else {
    set count [expr {max(1, int(ceil([llength $flops] / 400.0)))}]
  }
  incr chains_left -$count
  if {$chains_left < 0} {
    utl::error FLW 11 "the top's flops need more than its $top_chains chains"
  }
  set by_x {}
  foreach flop $flops {
    lappend by_x [list [lindex [$flop getLocation] 0] [lindex [$flop getLocation] 1] $flop]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set size [expr {int(ceil([llength $by_x] / double($count)))}]
  if {$size > 400} {
    utl::error FLW 12 "$clock chains of $size flops exceed 400"
  }
  for {set i 0} {$i < $count} {incr i} {
    set slab [lrange $by_x [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
    # down the west half of the slab and back up the east half, so both ends lie near the north edge
    set half [expr {[llength $slab] / 2}]
    set order [concat [lsort -integer -decreasing -index 1 [lrange $slab 0 [expr {$half - 1}]]] \
      [lsort -integer -increasing -index 1 [lrange $slab $half end]]]
    set order [lmap entry $order {lindex $entry 2}]
    # no chain may end on the first stage of a synchronizer: the last flop that is none goes to the end
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      if {![string match *stage1* [[lindex $order $last] getName]]} {
        break
      }
    }
    if {$last < 0} {
      utl::error FLW 14 "chain of $clock holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    set chain [expr {$first + $i}]
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [output_net [$flop findITerm QN] "scan_$chain\_[$flop getName]"]
    }
    drive_port "scan_out\[$chain\]" $previous
    puts $report "$chain $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
    utl::report "scan chain $chain: $clock, [llength $order] flops"
  }
  incr first $count
}
close $report

# ports of chains that no flop needed stay tied low
if {$chains_left > 0} {
  utl::warn FLW 13 "$chains_left of the top's chains are left empty"
}
