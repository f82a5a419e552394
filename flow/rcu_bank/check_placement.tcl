# The flow stops on an illegal placement, a misplaced macro, an open supply or a constraint gap,
# and on more than 35% SLVT cells.
set here [file dirname [info script]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells
set report $::env(REPORTS_DIR)/check_placement.rpt
file delete $report
check_placement -verbose -report_file_name $report
if {[file exists $report] && [file size $report] > 0} { utl::error FLW 908 "Placement faults, see $report." }

# macros inside the core, on the manufacturing grid, apart, fixed and upright
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 909 "Macro $name lies outside the core."
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { utl::error FLW 910 "Macro $name is off the manufacturing grid." }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { utl::error FLW 911 "Macro $name is not fixed." }
  if {[$inst getOrient] ne "R0"} { utl::error FLW 912 "Macro $name is turned [$inst getOrient]." }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      utl::error FLW 913 "Macros $name and $other_name overlap."
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# supplies, with the cells that placement added
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set open 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} { incr open }
  }
}
if {$open} { utl::error FLW 914 "$open supply pins are not connected." }

# constraints of the stitched netlist
source $here/check_constraints.tcl

# threshold mix
set counts [dict create R 0 L 0 SL 0]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr total
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
utl::info FLW 915 [format "Cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%)." $total \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share]
if {$share > 35.0} { utl::error FLW 916 [format "SLVT share %.1f%% is over 35%%." $share] }

source $here/report_place.tcl
