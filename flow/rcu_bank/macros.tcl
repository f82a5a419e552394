# The four SRAMs stand on the top edge, away from the pins, each centred over its lane pair.
# They keep R0, so that their pins on the left edge face the lane logic to the west and below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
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

# The left edge sits 0.378 um past a multiple of 0.432 um, where site and M5 track grids meet.
# Its 24 nm pins then hold an M5 track and no M3 track, so the router drops a via onto each pin.
# With both tracks on the pins it jams the column, and with the M5 track just past the pins its
# vias crowd the SRAM's own supply bars 48 nm inside the edge. Of those places, the one nearest
# the middle between two M5 strap pairs (pitch 5.4 um, from 0.3 to 0.612 um past the core edge)
# is taken, within half a strap pitch of the centred position. Rows beside the outer SRAMs stay
# 14 um long or more past the 2 um halo, since shorter ones get no taps.
set strap_gap_middle [expr {(0.612 + 5.4 + 0.3) / 2}]
foreach name $srams k {0 1 2 3} {
  set centre [expr {$core_left + ($k + 0.5) * $core_width / 4}]
  set best ""
  for {set n [expr {int(($centre - $width / 2 - 2.7) / 0.432)}]} {$n * 0.432 <= $centre - $width / 2 + 2.7} {incr n} {
    set left [expr {$n * 0.432 + 0.378}]
    if {$left - $core_left < 16.0 || $core_right - $left - $width < 16.0} continue
    set miss [expr {abs(fmod($left - $core_left, 5.4) - $strap_gap_middle)}]
    if {$best eq "" || $miss < [lindex $best 1]} { set best [list $left $miss] }
  }
  set x [lindex $best 0]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
}
