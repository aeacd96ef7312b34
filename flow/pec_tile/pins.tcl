# clock at the centre of the south edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
place_pin -pin_name clk -layer M5 -location [list $centre 0] -pin_size {0.024 0.192} -force_to_die_boundary

# each scan chain enters and leaves at the foot of its own stripe
set chains $::env(SCAN_CHAINS)
set core [$block getCoreArea]
set stripe [expr {[$core dx] / double($chains) / $dbu}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set west [expr {[$core xMin] / double($dbu) + $chain * $stripe}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [expr {$west + 0.25 * $stripe}] 0] \
    -pin_size {0.024 0.084} -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$west + 0.75 * $stripe}] 0] \
    -pin_size {0.024 0.084} -force_to_die_boundary
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# edges by neighbour; the inputs from a neighbour follow their mirrored outputs
set south [port_names {rst_n scan_en tile_row tile_col* bc_* stall stall_req busy_* col_* mb_s_out_* mb_s_full*}]
set_io_pin_constraint -region bottom:* -pin_names $south
set_io_pin_constraint -region top:* -pin_names [port_names {mb_n_out_* mb_n_full*}]
set_io_pin_constraint -region right:* -pin_names [port_names {mb_e_out_* mb_e_full*}]
set_io_pin_constraint -region left:* -pin_names [port_names {mb_w_out_* mb_w_full*}]

# a fill leaving one edge lands at the same place on the facing edge of the neighbour
proc mirror_ports {from to} {
  set pairs {}
  foreach port [port_names [list ${from}_out_* ${from}_full*]] {
    set facing [string map [list ${from}_out_ ${to}_in_ ${from}_full ${to}_in_full] $port]
    lappend pairs $port $facing
  }
  set_io_pin_constraint -mirrored_pins $pairs
}
mirror_ports mb_e mb_w
mirror_ports mb_w mb_e
mirror_ports mb_n mb_s
mirror_ports mb_s mb_n
