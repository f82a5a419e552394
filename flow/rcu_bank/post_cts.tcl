set here [file dirname [info script]]
source $here/clock_report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]

# mean register arrival at each corner
set registers [clock_report::registers]
proc register_mean {registers} {
  set mean {}
  foreach scene [clock_report::scenes] {
    set times [lmap pin $registers { clock_report::arrival $pin $scene }]
    dict set mean $scene [lindex [clock_report::stats [lsearch -all -inline -not $times ""]] 0]
  }
  return $mean
}

# A root buffer beside the clock pin takes over the tree, so that the SRAM branches can split off
# ahead of it. Each SRAM then gets a buffer beside its clock pins, fed from the root. The buffer
# keeps the 25 fF of the two clock pins off the tree, and its input wire is the long one.
set row [expr {round(0.27 * $dbu)}]
set port [$block findBTerm clk]
set port_net [$port getNet]
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] clock_root_buffer]
set root_net [odb::dbNet_create $block clock_root]
$root_net setSigType CLOCK
foreach term [$port_net getITerms] {
  $term disconnect
  $term connect $root_net
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
set pin_box [[lindex [$port getBPins] 0] getBBox]
$root setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMin]}]
$root setPlacementStatus PLACED

set branch_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64" *] -filter "lib_pin_name == rclk"]
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set buffer [odb::dbInst_create $block $branch_master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  foreach pin {rclk wclk} { [$inst findITerm $pin] connect $net }
  set y [[[$inst findITerm rclk] getBBox] yMin]
  $buffer setLocation [expr {[[$inst getBBox] xMin] - 3 * $dbu}] [expr {$y - $y % $row}]
  $buffer setPlacementStatus PLACED
  incr index
}

# The register tree alone then gets trunk stages after the root until every SRAM clock pin leads
# the registers by 70 ps at the fast corner and 140 ps at the slow one. The SRAM inputs then meet
# their derated 55 ps hold without delay cells.
set lead {slow 140.0 fast 70.0}
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
for {set stage 0} {1} {incr stage} {
  estimate_parasitics -placement
  set mean [register_mean $registers]
  set short 0
  foreach scene [dict keys $lead] {
    set least [tcl::mathfunc::min {*}[lmap pin $sram_pins { expr {[dict get $mean $scene] - [clock_report::arrival $pin $scene]} }]]
    utl::info FLW 922 [format "Trunk stages %d: the SRAM clock pins lead the registers by %.1f ps or more at the %s corner." $stage $least $scene]
    if {$least < [dict get $lead $scene]} { set short 1 }
  }
  if {!$short} break
  if {$stage == 3} { utl::error FLW 921 "The SRAM clock pins do not lead the registers by enough." }

  set trunk [odb::dbInst_create $block $trunk_master clock_trunk_buffer_$stage]
  set trunk_net [odb::dbNet_create $block clock_trunk_$stage]
  $trunk_net setSigType CLOCK
  foreach term [$root_net getITerms] {
    if {[$term getIoType] ne "INPUT" || [string match sram_clock_buffer_* [[$term getInst] getName]]} continue
    $term disconnect
    $term connect $trunk_net
  }
  [$trunk findITerm A] connect $root_net
  [$trunk findITerm Y] connect $trunk_net
  $trunk setLocation {*}[$root getLocation]
  $trunk setPlacementStatus PLACED
}
global_connect
detailed_placement

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(BANK_SDC)
estimate_parasitics -placement
clock_report::write $::env(REPORTS_DIR)/4_clock_tree.rpt

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
clock_report::write $::env(REPORTS_DIR)/4_clock_tree_repaired.rpt
set ::timing_report $::env(REPORTS_DIR)/4_cts_timing.rpt
source $here/report_timing.tcl
