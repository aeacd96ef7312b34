# core from the cells expected at sign-off: the netlist, the growth of the scan swap, and an
# allowance for taps, port and repair buffers, the clock tree and hold buffers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
    incr flops
  }
}

foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set utilization [expr {$::env(TILE_UTILIZATION) / 100.0}]
set allowance [expr {$::env(TILE_GROWTH) * $cell_area}]
set core_area [expr {($cell_area + $scan_growth + $allowance) / $utilization}]
set core_width [expr {sqrt($core_area / $::env(TILE_ASPECT))}]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_area / ($sites * $site_width) / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

set margin $::env(TILE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::report [format "tile floorplan: cells %.1f um2, scan growth %.1f um2 on %d flops, allowance %.1f um2" \
  $cell_area $scan_growth $flops $allowance]
utl::report [format "tile floorplan: core %.3f x %.3f um (%d sites, %d rows), %.1f um2, %.1f%% of it cells" \
  $core_width $core_height $sites $rows [expr {$core_width * $core_height}] \
  [expr {100.0 * ($cell_area + $scan_growth + $allowance) / ($core_width * $core_height)}]]
utl::report "tile floorplan: die $::env(DIE_AREA)"
