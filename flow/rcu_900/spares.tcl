# Spare gate groups along the spine, placed fixed before the rest of the top's cells.
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# spine between the bank rows, and the channel between the north banks
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "rcu_bank" } {
    lappend banks $inst
  }
}
if { [llength $banks] != 4 } {
  utl::error FLW 910 "spares: expected 4 banks, found [llength $banks]"
}
set die_middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
set spine_bottom [$core yMin]
set spine_top [$core yMax]
set north {}
foreach bank $banks {
  set box [$bank getBBox]
  if { [$box yMin] > $die_middle } {
    set spine_top [expr { min($spine_top, [$box yMin]) }]
    lappend north $box
  } else {
    set spine_bottom [expr { max($spine_bottom, [$box yMax]) }]
  }
}
set north [lsort -integer -command {apply {{a b} { expr { [$a xMin] - [$b xMin] } }}} $north]
set channel_middle [expr { ([[lindex $north 0] xMax] + [[lindex $north 1] xMin]) / 2 }]

# widest gap between the FIFO SRAMs, where the drain unit's logic sits
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] != "rcu_bank" } {
    lappend srams [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set srams [lsort -integer -index 0 $srams]
set gap 0
for { set i 1 } { $i < [llength $srams] } { incr i } {
  set left [lindex $srams [expr { $i - 1 }] 1]
  set right [lindex $srams $i 0]
  if { $right - $left > $gap } {
    set gap [expr { $right - $left }]
    set drain_middle [expr { ($left + $right) / 2 }]
  }
}
if { $gap == 0 } {
  utl::error FLW 911 "spares: no gap between the FIFO SRAMs"
}

source [file dirname [info script]]/../spares.tcl
spares::read_masters
spares::read_rows $spine_bottom $spine_top

# two rows of columns one pitch apart, each row shifted so that a column meets its anchor
set columns $::env(RCU_SPARE_COLUMNS)
set pitch [expr { ([$core xMax] - [$core xMin]) / double($columns) }]
set spine_height [expr { $spine_top - $spine_bottom }]
foreach share $::env(RCU_SPARE_ROWS) {
  set target_y [expr { round($spine_bottom + $share * $spine_height) }]
  set anchor [expr { $share > 0.5 ? $channel_middle : $drain_middle }]
  set anchor_column [expr { int(($anchor - [$core xMin]) / $pitch) }]
  set shift [expr { $anchor - ([$core xMin] + ($anchor_column + 0.5) * $pitch) }]
  for { set column 0 } { $column < $columns } { incr column } {
    set target_x [expr { round([$core xMin] + ($column + 0.5) * $pitch + $shift) }]
    spares::place $target_x $target_y
  }
}
spares::finish

