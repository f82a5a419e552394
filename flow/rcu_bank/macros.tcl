# The four SRAMs stand on the top edge, away from the pins, each centred over its lane pair.
# They keep R0, so that their pins on the left edge face the lane logic to the west and below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} { lappend srams [$inst getName] }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} { utl::error FLW 902 "Expected four partial-sum SRAMs, found [llength $srams]." }

# flush with the core's top edge, pins on M4 tracks (0.048 um)
set master [[ord::get_db] findMaster fakeregfile_128x64]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set y [expr {floor(($core_top - $height) / 0.048) * 0.048}]

foreach name $srams k {0 1 2 3} {
  set centre [expr {$core_left + ($k + 0.5) * $core_width / 4}]
  set x [expr {round(($centre - $width / 2) / 0.054) * 0.054}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
}
