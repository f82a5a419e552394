set here [file dirname [info script]]
source $here/clock_report.tcl
source $here/clock_balance.tcl
set block [ord::get_db_block]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set scenes [clock_report::scenes]
set core_registers [clock_report::registers clk]
set insertion {}
foreach scene $scenes { dict set insertion $scene [clock_report::bank_insertion $scene] }

# spine geometry
set die [$block getDieArea]
set bank2 [[$block findInst u_bank2] getBBox]
set bank0 [[$block findInst u_bank0] getBBox]
set spine_bottom [$bank2 yMax]
set spine_top [$bank0 yMin]
set middle [expr {($spine_bottom + $spine_top) / 2}]
set centre [expr {[$die xMax] / 2}]

# Bank branch: from the root of the register tree to the die centre, then west and east to the
# banks, so that the four banks see the same path and track each other at every corner. Its
# strong, widely spaced LVT stages keep it short, since the register tree must wait for it.
set root [clock_balance::root_buffer clk]
set root_net [[$root findITerm Y] getNet]
lassign [$root getLocation] root_x root_y
set step [clock_balance::microns 100]
set bank_trunk [clock_balance::chain BUFx16f_ASAP7_75t_L bank_clock_trunk $root_net [clock_balance::run_points $root_x $centre $middle $step]]
set bank_branch_head bank_clock_trunk_0

foreach side {west east} pair {{u_bank0 u_bank2} {u_bank1 u_bank3}} {
  lassign [clock_balance::centre [[$block findInst [lindex $pair 0]] findITerm clk]] pin_x
  set points [clock_balance::run_points $centre $pin_x $middle $step]
  set node [clock_balance::chain BUFx16f_ASAP7_75t_L bank_clock_$side $bank_trunk $points]
  dict set side_nodes $side $node
  foreach bank $pair {
    set term [[$block findInst $bank] findITerm clk]
    lassign [clock_balance::centre $term] x y
    set y [expr {$y > $middle ? $y - [clock_balance::microns 3] : $y + [clock_balance::microns 3]}]
    $term connect [clock_balance::buffer BUFx12_ASAP7_75t_L bank_clock_$bank $node $x $y]
  }
}

# SRAM branch: from the east node to the FIFO, then one buffer beside the clock pins of each SRAM
set srams [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue; set inst }]
set boxes [lmap sram $srams { $sram getBBox }]
set fifo_x [expr {([tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] + [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]) / 2}]
set sram_net [clock_balance::buffer BUFx12_ASAP7_75t_R sram_clock_fifo [dict get $side_nodes east] $fifo_x $middle]
foreach sram $srams box $boxes {
  lassign [clock_balance::centre [$sram findITerm rclk]] x y
  set x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - [clock_balance::microns 3] : [$box xMax] + [clock_balance::microns 1]}]
  set net [clock_balance::buffer BUFx6f_ASAP7_75t_R sram_clock_[$sram getName] $sram_net $x $y]
  foreach pin {rclk wclk} { [$sram findITerm $pin] connect $net }
}
set sram_pins [clock_balance::sram_pins]
set bank_pins [clock_balance::bank_pins]

# The register tree is delayed by trunk stages after its root until the banks' registers and
# the SRAM lead can both be met. Stage delay is measured on the first one.
proc shortfall {scenes registers insertion lead bank_pins sram_pins} {
  set worst 0.0
  foreach scene $scenes {
    set mean [clock_balance::mean $registers $scene]
    set need [expr {max([clock_balance::latest $bank_pins $scene] + [dict get $insertion $scene], [clock_balance::latest $sram_pins $scene] + [dict get $lead $scene])}]
    utl::info FLW 933 [format "%s: registers at %.1f ps, the banks and the SRAM lead need %.1f ps." $scene $mean $need]
    set worst [expr {max($worst, $need - $mean)}]
  }
  return $worst
}
estimate_parasitics -placement
set missing [shortfall $scenes $core_registers $insertion $clock_balance::lead $bank_pins $sram_pins]
set stages 0
while {$missing > 3.0} {
  if {$stages == 16} { utl::error FLW 934 "The register tree is still $missing ps early after $stages trunk stages." }
  clock_balance::stage BUFx12_ASAP7_75t_R clock_trunk_$stages $root_net [list $bank_branch_head] $root_x $root_y
  incr stages
  estimate_parasitics -placement
  set missing [shortfall $scenes $core_registers $insertion $clock_balance::lead $bank_pins $sram_pins]
}
utl::info FLW 935 "Register tree behind $stages trunk stages."

# then each branch is trimmed to its aim
clock_balance::run {estimate_parasitics -placement}
clock_balance::keep
global_connect
detailed_placement
estimate_parasitics -placement
clock_report::write $::env(REPORTS_DIR)/4_clock_tree.rpt

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(RCU_FLOW_SDC)
estimate_parasitics -placement

# hold before repair, by start point
set counts {}
foreach path [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 -slack_max 30] {
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set kind [expr {[llength [get_ports -quiet [get_full_name $start]]] ? "port" : "register"}]
  foreach limit {0 10 20 30} {
    if {$slack < $limit} { dict incr counts "$kind under $limit ps" }
  }
}
dict for {key count} $counts { utl::info FLW 938 "Hold before repair: $count ends from a $key." }

# Setup only: hold is repaired on the global routes, once the branches are balanced there.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
clock_report::write $::env(REPORTS_DIR)/4_clock_tree_repaired.rpt
set ::timing_report $::env(REPORTS_DIR)/4_cts_timing.rpt
source $here/timing_report.tcl
