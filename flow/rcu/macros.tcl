set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set banks [instances_of rcu_bank]
set srams [instances_of fakeregfile_64x64]
if { [llength $banks] != 4 || [llength $srams] != 4 } {
  utl::error FLW 901 "expected 4 rcu_bank and 4 fakeregfile_64x64 instances, found [llength $banks] and [llength $srams]"
}

set bank_master [[ord::get_db] findMaster rcu_bank]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# banks: north row R0, south row mirrored, so every pin edge faces the spine
set east_x [expr { $die_width - $bank_width }]
set north_y [expr { $die_height - $bank_height }]
lassign $banks bank0 bank1 bank2 bank3
place_macro -macro_name $bank0 -location [list 0 $north_y] -orientation R0
place_macro -macro_name $bank1 -location [list $east_x $north_y] -orientation R0
place_macro -macro_name $bank2 -location [list 0 0] -orientation MX
place_macro -macro_name $bank3 -location [list $east_x 0] -orientation MX

# plain channels between the banks of each row
set north_channel [list $bank_width $north_y $east_x $die_height]
set south_channel [list $bank_width 0 $east_x $bank_height]
create_blockage -region $north_channel
create_blockage -region $south_channel

# staging FIFO: two back-to-back pairs at the east end of the spine, centred on it.
# Each SRAM's pin edge faces a strip of drain logic, the last one the output register.
set sram_master [[ord::get_db] findMaster fakeregfile_64x64]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set gap $::env(RCU_SRAM_GAP)
set spine_middle [expr { $die_height / 2.0 }]
set sram_y [expr { round(($spine_middle - $sram_height / 2.0) / $row_height) * $row_height }]

set x [expr { $die_width - $gap - 4 * $sram_width - $gap }]
foreach sram $srams orientation {R0 MY R0 MY} {
  place_macro -macro_name $sram -location [list $x $sram_y] -orientation $orientation
  set x [expr { $x + $sram_width }]
  if { $orientation == "MY" } {
    set x [expr { $x + $gap }]
  }
}

# every macro inside the die and clear of the others
set boxes {}
foreach name [concat $banks $srams] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if { $x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax] } {
    utl::error FLW 903 "$name lies outside the die"
  }
  foreach {other other_box} $boxes {
    lassign $other_box u0 v0 u1 v1
    if { $x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1 } {
      utl::error FLW 904 "$name overlaps $other"
    }
  }
  lappend boxes $name [list $x0 $y0 $x1 $y1]
  puts [format "rcu macro %-28s %-3s at %8.3f %8.3f  to %8.3f %8.3f" $name [$inst getOrient] \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
}
