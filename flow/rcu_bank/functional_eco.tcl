# Functional ECO on the signed-off bank. Every cell of the layout is locked where it stands while
# the patched netlist comes in, so that only new cells are placed.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_START_SDC)
source $::env(LAYER_PARASITICS_FILE)
set here [file dirname [info script]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# Hold is kept 5 ps clear, as at the bank's own last repair, because flat timing reads hold
# inside a block 4 to 6 ps worse. Setup keeps 10 ps, for the difference between the flow's
# extraction and sign-off's.
set setup_margin 10.0
set hold_margin 5.0
set route_args [list -output_drc $reports/5_4_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]

define_process_corner -ext_model_index 0 X
proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# start
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set box [$wire getBBox]
  list [$wire getLength] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc pin_print {} {
  set block [ord::get_db_block]
  set print [list [[$block getDieArea] ll] [[$block getDieArea] ur] [[$block getCoreArea] ll] [[$block getCoreArea] ur]]
  foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        lappend print [list [$port getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $print
}

set start_cells {}
set locked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
set start_wires {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set start_wires [$net getName] [wire_print $net] }
}
set start_pins [pin_print]
utl::info FLW 990 "ECO start: [dict size $start_cells] cells, [llength $locked] of them locked."

# patched netlist, new cells placed and routed
source $::env(ECO_NETLIST_HOOK)

# A new cell can carry the name of a removed one of another kind. It is renamed, so that no
# name stands for two different cells.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst rename "${name}_eco"
    incr renamed
  }
}
utl::info FLW 991 "$renamed new cells renamed off the names of removed ones."

detailed_route {*}$route_args

extract $results/5_4_eco_before.spef
set ::timing_report $reports/5_4_eco_before.rpt
source $here/report_timing.tcl

# timing and markers
source $::env(ECO_REPAIR_HOOK)

# fill
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}
filler_placement $::env(FILL_CELLS)
global_connect
set placement_report $reports/5_4_eco_placement.rpt
file delete $placement_report
check_placement -verbose -report_file_name $placement_report
if {[file exists $placement_report] && [file size $placement_report] > 0} {
  utl::error FLW 992 "Placement faults after the ECO, see $placement_report."
}

# what the ECO changed
set added {}
set removed {}
set resized {}
set moved {}
set end_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  dict set end_cells $name 1
  if {![dict exists $start_cells $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $start_cells $name] x y cell
  if {$cell ne [[$inst getMaster] getName]} { lappend resized $name }
  if {[list $x $y] ne [$inst getLocation]} { lappend moved $name }
}
foreach name [dict keys $start_cells] {
  if {![dict exists $end_cells $name]} { lappend removed $name }
}
set rerouted 0
set new_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {![dict exists $start_wires [$net getName]]} {
    incr new_nets
  } elseif {[dict get $start_wires [$net getName]] ne [wire_print $net]} {
    incr rerouted
  }
}

set out [open $reports/5_4_eco_changes.txt w]
puts $out [format "cells added %d, removed %d, resized %d, moved %d" [llength $added] [llength $removed] [llength $resized] [llength $moved]]
puts $out [format "nets new %d, rerouted %d" $new_nets $rerouted]
foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
  foreach name $names { puts $out "$kind $name" }
}
close $out
utl::info FLW 993 [format "ECO: cells added %d, removed %d, resized %d, moved %d; nets new %d, rerouted %d." \
  [llength $added] [llength $removed] [llength $resized] [llength $moved] $new_nets $rerouted]

if {[llength $moved]} { utl::error FLW 994 "[llength $moved] cells of the signed-off layout moved, see $reports/5_4_eco_changes.txt." }
if {[pin_print] ne $start_pins} { utl::error FLW 995 "Pins or outline changed." }

extract $results/5_4_eco_after.spef
set ::timing_report $reports/5_4_eco_after.rpt
source $here/report_timing.tcl

orfs_write_db $results/5_route.odb
orfs_write_sdc $results/5_route.sdc
