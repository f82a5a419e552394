# Utilization as sign-off counts it: standard cells, taps and macros over the core, without
# fill and decap cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
utl::info FLW 917 [format "Utilization %.1f%% (%.0f of %.0f um2 in the core)." \
  [expr {100.0 * $used / $core_area}] [expr {$used / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
