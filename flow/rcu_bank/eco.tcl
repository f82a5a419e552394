# Last repairs on the routed layout: the router's leftover markers, then timing on extracted
# wires. Hold is kept 5 ps clear, because flat timing reads hold inside the bank 4 to 6 ps worse.
# With nothing to repair the layout is passed on unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set here [file dirname [info script]]
set results $::env(RESULTS_DIR)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# Nets that the router left with markers, and the nets of pins within a micron of them, are
# routed again from scratch.
proc marked_nets {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  set boxes {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] { dict set nets $name 1 }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [lmap value [list [expr {$x0 - 1}] [expr {$y0 - 1}] [expr {$x1 + 1}] [expr {$y1 + 1}]] { expr {round($value * $dbu)} }]
    }
  }
  close $file
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach inst [$block getInsts] {
      set inst_box [$inst getBBox]
      if {[$inst_box xMax] < $x0 || [$inst_box xMin] > $x1 || [$inst_box yMax] < $y0 || [$inst_box yMin] > $y1} continue
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach shape [$term getGeometries] {
          set pin_box [lindex $shape 1]
          if {[$pin_box xMax] >= $x0 && [$pin_box xMin] <= $x1 && [$pin_box yMax] >= $y0 && [$pin_box yMin] <= $y1} {
            dict set nets [$net getName] 1
          }
        }
      }
    }
  }
  set found {}
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend found $net }
  }
  return $found
}

proc route_again {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
}

set marked [marked_nets $::env(REPORTS_DIR)/5_route_drc.rpt]
if {[llength $marked]} {
  utl::info FLW 932 "Routing [llength $marked] nets again around the router's markers."
  global_route -start_incremental
  route_again $marked
}

extract $results/5_4_eco_before.spef
set ::timing_report $::env(REPORTS_DIR)/5_4_eco_before.rpt
source $here/report_timing.tcl
set hold_margin 5.0
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
utl::info FLW 930 [format "Routed layout: setup WNS %.1f ps, hold WNS %.1f ps." $setup $hold]

if {$setup < 0 || $hold < $hold_margin} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  remove_fillers
  global_route -start_incremental
  repair_timing -setup_margin 0 -hold_margin $hold_margin -skip_buffer_removal -verbose
  detailed_placement
  check_placement -verbose

  # nets of new, moved and resized cells lose their wires, which the router then lays anew
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  route_again [dict values $nets]
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  utl::info FLW 931 "ECO rerouted [dict size $nets] nets."

  extract $results/5_4_eco_after.spef
  set ::timing_report $::env(REPORTS_DIR)/5_4_eco_after.rpt
  source $here/report_timing.tcl
}

orfs_write_db $results/5_4_eco.odb
orfs_write_sdc $results/5_4_eco.sdc
file copy -force $results/5_4_eco.odb $results/5_route.odb
file copy -force $results/5_4_eco.sdc $results/5_route.sdc
