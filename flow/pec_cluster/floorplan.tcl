set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $::env(TILE_LEF)

source [file join [file dirname [info script]] libraries.tcl]

read_verilog $::env(CLUSTER_NETLIST)
link_design pec_cluster
read_sdc $::env(CLUSTER_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc up {value step} {
  return [format %.3f [expr {ceil($value / $step - 1e-6) * $step}]]
}

proc down {value step} {
  return [format %.3f [expr {floor($value / $step + 1e-6) * $step}]]
}

proc cell_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc blocks_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# block sizes
set tile_master [$db findMaster pec_tile]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set kernel_master [$db findMaster fakeram_256x128]
set kernel_width [microns [$kernel_master getWidth]]
set kernel_height [microns [$kernel_master getHeight]]
set memory_master [$db findMaster fakeram_256x64]
set memory_width [microns [$memory_master getWidth]]
set memory_height [microns [$memory_master getHeight]]

# margins
set edge 1.08
set halo 1.08
set channel 7.68
set pin_gap 7.68
set pitch 0.192

# room beside the kernel SRAM pins for the row controllers' address and source registers
set row_band [up [expr {8.0 + 2 * $halo}] $pitch]

# die from the tile array, the west strip and the south strip
set west_strip [expr {$edge + $kernel_width + $row_band}]
set step_x [up [expr {$tile_width + $channel}] $pitch]
set step_y [up [expr {$tile_height + $channel}] $pitch]
for {set c 0} {$c < 4} {incr c} {
  set tile_x($c) [up [expr {$west_strip + $c * $step_x}] $pitch]
}
set tile_y(0) [up [expr {$edge + $memory_height + $pin_gap}] $pitch]
set tile_y(1) [format %.3f [expr {$tile_y(0) + $step_y}]]
set channel_x [expr {$step_x - $tile_width}]
set channel_y [expr {$step_y - $tile_height}]
if {$channel_x > 8.0 || $channel_y > 8.0} {
  utl::error FLW 2 "channels of $channel_x and $channel_y um exceed 8 um"
}

set core_width [up [expr {$tile_x(3) + $tile_width - $edge}] 0.216]
set core_height [up [expr {$tile_y(1) + $tile_height - $edge}] 0.27]
set die_width [expr {$core_width + 2 * $edge}]
set die_height [expr {$core_height + 2 * $edge}]
set aspect [expr {$die_width / $die_height}]
utl::report [format "die %.3f x %.3f um, aspect %.3f, tile %.3f x %.3f um, channels %.3f and %.3f um, row band %.3f um" \
  $die_width $die_height $aspect $tile_width $tile_height $channel_x $channel_y $row_band]
if {$aspect < 1.8 || $aspect > 2.2} {
  utl::error FLW 3 "aspect ratio $aspect is outside 1.8 to 2.2"
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge $edge [expr {$die_width - $edge}] [expr {$die_height - $edge}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# tiles
foreach name [blocks_of pec_tile] {
  if {![regexp {r([01])c([0-3])$} $name -> r c]} {
    utl::error FLW 4 "tile $name is not named by row and column"
  }
  place_macro -macro_name $name -location [list $tile_x($c) $tile_y($r)] -orientation R0 -exact
}

# kernel SRAMs stacked in the west strip, pins facing east
set kernels [blocks_of fakeram_256x128]
set memories [blocks_of fakeram_256x64]
if {[llength [blocks_of pec_tile]] != 8 || [llength $kernels] != 2 || [llength $memories] != 4} {
  utl::error FLW 7 "expected 8 tiles, 2 kernel SRAMs and 4 column memories"
}
set kernel_x [up $edge $pitch]
set kernel_y(1) [down [expr {$die_height - $edge - $kernel_height}] $pitch]
set kernel_y(0) [down [expr {$kernel_y(1) - $halo - $kernel_height}] $pitch]
foreach r {0 1} {
  place_macro -macro_name [lindex $kernels $r] -location [list $kernel_x $kernel_y($r)] -orientation MY -exact
}

# column memories under their columns, pins facing the front end
set memory_y [up $edge $pitch]
foreach c {0 1 2 3} {
  if {$c < 2} {
    set x $tile_x($c)
    set orient MY
  } else {
    set x [down [expr {$tile_x($c) + $tile_width - $memory_width}] $pitch]
    set orient R0
  }
  set memory_x($c) $x
  place_macro -macro_name [lindex $memories $c] -location [list $x $memory_y] -orientation $orient -exact
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# LVT taps, as the tiles have: sign-off's well check counts as taps only the masters that the top
# itself places, so with other taps at the top every n-well inside the tiles read as untied
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# the link queues' fence spans the front end's room between the middle column memories
set front_west [expr {$memory_x(1) + $memory_width + 2 * $halo}]
set front_east [expr {$memory_x(2) - 2 * $halo}]

# Pins stay where release 1.2's abstract put them, so that the chip's floorplan keeps its
# connections: each signal pin takes its layer and shape from a map generated from that abstract
# (the specification's section on the pins gives the edges by interface), and the run stops on a
# pin that the map lacks, a pin of the map that the netlist lacks, or a shape that comes out apart
# from the map's. The north pins are already on M7, where the power grid's stage leaves them.
set pin_map [file join [file dirname [info script]] pins.tsv]
set channel [open $pin_map]
set mapped {}
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength [split $line \t]] != 6} {
    utl::error FLW 40 "$pin_map: cannot read line '$line'"
  }
  lassign [split $line \t] name layer x1 y1 x2 y2
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 41 "$pin_map names $name, which pec_cluster does not have"
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  dict set mapped $name [list $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
}
close $channel
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $mapped $name]} {
    utl::error FLW 42 "pin $name is not in $pin_map"
  }
  set pins [$bterm getBPins]
  set boxes [[lindex $pins 0] getBoxes]
  if {[llength $pins] != 1 || [llength $boxes] != 1} {
    utl::error FLW 43 "pin $name has [llength $pins] placements, one expected"
  }
  set box [lindex $boxes 0]
  set found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$found ne [dict get $mapped $name]} {
    utl::error FLW 44 "pin $name placed at $found, the map has [dict get $mapped $name]"
  }
}
utl::report "[dict size $mapped] pins placed from [file tail $pin_map]"

# fences where the data flow wants cells
proc fence {name boxes cells} {
  set region [odb::dbRegion_create $::block $name]
  set area 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
  }
  foreach inst $cells {
    if {[$inst getRegion] ne "NULL"} {
      utl::warn FLW 6 "[$inst getName] is already fenced in [[$inst getRegion] getName]"
      continue
    }
    $region addInst $inst
  }
  set used [cell_area $cells]
  utl::report [format "fence %-10s %4d cells, %7.1f um2 in %7.1f um2 (%.0f%%)" \
    $name [llength $cells] $used $area [expr {100 * $used / $area}]]
  if {[llength $cells] == 0} {
    utl::warn FLW 5 "fence $name has no cells"
  }
}

proc registers_behind {pins} {
  set cells {}
  foreach inst [get_fanin -to $pins -startpoints_only -only_cells] {
    set name [get_full_name $inst]
    if {$name eq ""} {
      continue
    }
    set db_inst [$::block findInst $name]
    if {[[$db_inst getMaster] isSequential]} {
      lappend cells $db_inst
    }
  }
  return [lsort -unique $cells]
}

# the registers behind the pins and the inverters and buffers between them and the pins
proc drivers_behind {pins} {
  set cells [registers_behind $pins]
  foreach object $pins {
    set term [$::block findITerm [get_full_name $object]]
    if {$term eq "NULL"} {
      set term [$::block findBTerm [get_full_name $object]]
    }
    set net [$term getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
        break
      }
      set inputs [lsearch -all -inline -exact [lmap iterm [$driver getITerms] {$iterm isInputSignal}] 1]
      if {[llength $inputs] != 1} {
        break
      }
      lappend cells $driver
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
  }
  return [lsort -unique $cells]
}

# Repeaters beside each tile's broadcast pins: row 0 above the column memories, row 1 in the central
# channel. Each fence takes only the half of its band next to the tile, because the placer keeps
# every other cell out of a fence, and the cells that serve the tile's other south pins (column,
# scan and mailbox nets) need the rest of the band.
set band_y(0) [list [expr {$memory_y + $memory_height + $halo}] [expr {$tile_y(0) - $halo}]]
set band_y(1) [list [expr {$tile_y(0) + $tile_height + $halo}] [expr {$tile_y(1) - $halo}]]
foreach name [blocks_of pec_tile] {
  regexp {r([01])c([0-3])$} $name -> r c
  set low $tile_width
  set high 0.0
  foreach mterm [$tile_master getMTerms] {
    if {[string match bc_* [$mterm getName]]} {
      set box [$mterm getBBox]
      set low [expr {min($low, [microns [$box xMin]])}]
      set high [expr {max($high, [microns [$box xMax]])}]
    }
  }
  set x1 [expr {max($tile_x($c), $tile_x($c) + $low - 2)}]
  set x2 [expr {min($tile_x($c) + $tile_width, $tile_x($c) + $high + 2)}]
  lassign $band_y($r) y1 y2
  set y1 [down [expr {($y1 + $y2) / 2}] 0.27]
  fence repeater_r${r}c${c} [list [list $x1 $y1 $x2 $y2]] [drivers_behind [get_pins $name/bc_*]]
}

# stall_q for each row where the middle column channel meets that row's repeaters: row 1's at
# the centre, row 0's in the band under row 0, whose tiles take their stall pin on the south edge
foreach r {0 1} {
  set row_pins {}
  foreach name [blocks_of pec_tile] {
    if {[string match *r${r}c* $name]} {
      lappend row_pins $name/stall
    }
  }
  fence stall_r$r [list [list [expr {$tile_x(2) - $channel_x}] [lindex $band_y($r) 0] $tile_x(2) [lindex $band_y($r) 1]]] \
    [registers_behind [get_pins $row_pins]]
}

# link output registers along the south edge, between the middle column memories
fence link [list [list $front_west $edge $front_east [expr {$edge + 16 * 0.27}]]] \
  [drivers_behind [get_ports {net_out_valid net_out_data* net_in_ready}]]

# Tie cells for the tied edges of the tiles
# Inputs from a missing neighbour are tied off at the cluster's edge. Row 1's north pins and column
# 3's east pins face a margin without rows, where a tie cell for each pin would stand in the nearest
# channel and run a wire of its own along the margin, 41 to an edge. Instead a tie cell and a buffer
# drive each run of eight pins along an edge, and dont_touch keeps later repairs from splitting the
# nets. The buffer is an x8: the tile's mailbox inputs read up to 11.7 fF each in its timing model,
# and eight of them on an x4 gave a slew of 307 ps at the far pin, over the pins' 303 ps limit.
set groups {}
foreach name [blocks_of pec_tile] {
  set tile [$block findInst $name]
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set tie ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [regexp {^TIE(LO|HI)} [[[$other getInst] getMaster] getName] -> level]} {
        set tie $level
      }
    }
    if {$tie eq ""} {
      continue
    }
    set box [[$iterm getMTerm] getBBox]
    if {[$box yMin] == 0} {
      set side south
      set along [$box xMin]
    } elseif {[$box yMax] == [$tile_master getHeight]} {
      set side north
      set along [$box xMin]
    } elseif {[$box xMin] == 0} {
      set side west
      set along [$box yMin]
    } else {
      set side east
      set along [$box yMin]
    }
    dict lappend groups "$name $side $tie" [list $along $iterm]
  }
}
set ties 0
dict for {key entries} $groups {
  lassign $key name side level
  set entries [lsort -integer -index 0 $entries]
  for {set first 0} {$first < [llength $entries]} {incr first 8} {
    set tie_name tie_${name}_${side}_[string tolower $level]_[expr {$first / 8}]
    set tie [odb::dbInst_create $block [$db findMaster TIE${level}x1_ASAP7_75t_L] ${tie_name}_cell]
    set constant [odb::dbNet_create $block ${tie_name}_constant]
    [$tie findITerm [expr {$level eq "LO" ? "L" : "H"}]] connect $constant
    set buffer [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] ${tie_name}_buffer]
    set net [odb::dbNet_create $block $tie_name]
    [$buffer findITerm A] connect $constant
    [$buffer findITerm Y] connect $net
    foreach entry [lrange $entries $first [expr {$first + 7}]] {
      set iterm [lindex $entry 1]
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex [$old getITerms] 0] getInst]
        odb::dbNet_destroy $old
      }
    }
    foreach object [list $tie $buffer $constant $net] {
      $object setDoNotTouch 1
    }
    incr ties
  }
}
utl::report "$ties tie cells for the tied edges of the tiles"

# apb slave in the south-west corner
set apb_cells {}
foreach inst [all_registers -clock pclk -cells] {
  lappend apb_cells [$block findInst [get_full_name $inst]]
}
fence apb [list [list $edge $edge [expr {$tile_x(0) - $halo}] [expr {$kernel_y(0) - $halo}]]] $apb_cells

write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
