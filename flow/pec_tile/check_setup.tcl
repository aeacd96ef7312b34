# every endpoint constrained
set report $::env(REPORTS_DIR)/3_check_setup.rpt
check_setup -verbose > $report
if {[file size $report] > 0} {
  utl::error FLW 921 "constraints leave gaps, see $report"
}

# macros inside the core, placed and not overlapping
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 922 "macro [$inst getName] is not fixed inside the core"
  }
  foreach other $macros {
    if {[$box overlaps [$other getBBox]]} {
      utl::error FLW 923 "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# every supply pin on its net, and each grid in one piece before the cells land on it
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 924 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
