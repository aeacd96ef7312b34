# The die is the outline frozen with the RTL in both grades. The cells expected at sign-off (the
# netlist, the growth of the scan swap, and an allowance for taps, port and repair buffers, the
# clock tree and hold buffers) are reported against it, and the floorplan check judges them.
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
lassign $::env(TILE_DIE) die_width die_height
set margin $::env(TILE_MARGIN)
set sites [expr {int(round(($die_width - 2 * $margin) / $site_width))}]
set rows [expr {int(round(($die_height - 2 * $margin) / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
if {abs($core_width + 2 * $margin - $die_width) > 0.0005 || abs($core_height + 2 * $margin - $die_height) > 0.0005} {
  error "the outline $::env(TILE_DIE) less the margin $margin is not a whole number of sites and rows"
}
set allowance [expr {$::env(TILE_GROWTH) * $cell_area}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::report [format "tile floorplan: cells %.1f um2, scan growth %.1f um2 on %d flops, allowance %.1f um2" \
  $cell_area $scan_growth $flops $allowance]
utl::report [format "tile floorplan: core %.3f x %.3f um (%d sites, %d rows), %.1f um2, %.1f%% of it cells" \
  $core_width $core_height $sites $rows [expr {$core_width * $core_height}] \
  [expr {100.0 * ($cell_area + $scan_growth + $allowance) / ($core_width * $core_height)}]]
utl::report "tile floorplan: die $::env(DIE_AREA)"
