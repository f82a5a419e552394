# Spare gate groups of the grade's bank, placed fixed before the rest of its cells. The north row
# runs beside the SRAMs at RCU_SPARE_NORTH_Y, with a group at each distance of RCU_SPARE_SRAM_WEST
# west of each SRAM's pin column (its west edge, where the lanes' stage-1 registers and the FP32
# max gates sit). The south row runs through the logic below the SRAMs at RCU_SPARE_SOUTH_Y,
# RCU_SPARE_COLUMNS groups evenly along the core, under the tag unit and the drain logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend srams [[$inst getBBox] xMin]
  }
}
set srams [lsort -integer $srams]
if { [llength $srams] != 4 } {
  utl::error FLW 914 "spares: expected 4 SRAMs, found [llength $srams]"
}

source [file dirname [info script]]/../spares.tcl
spares::read_masters
spares::read_rows [$core yMin] [$core yMax]

set north_y [expr { round($::env(RCU_SPARE_NORTH_Y) * $dbu) }]
foreach sram $srams {
  foreach west $::env(RCU_SPARE_SRAM_WEST) {
    spares::place [expr { $sram - round($west * $dbu) }] $north_y
  }
}

set south_y [expr { round($::env(RCU_SPARE_SOUTH_Y) * $dbu) }]
set columns $::env(RCU_SPARE_COLUMNS)
set pitch [expr { ([$core xMax] - [$core xMin]) / double($columns) }]
for { set column 0 } { $column < $columns } { incr column } {
  spares::place [expr { round([$core xMin] + ($column + 0.5) * $pitch) }] $south_y
}
spares::finish
