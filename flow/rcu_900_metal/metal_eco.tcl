# Metal-only change on the signed-off top: each change of the plan takes the nearest free spare gate
# of its kind, and only the nets whose pins change are routed again. METAL_SKIP names spares to
# leave out.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(METAL_START_ODB)
read_sdc $::env(METAL_START_SDC)
source $::env(LAYER_PARASITICS_FILE)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set skipped [expr {[info exists ::env(METAL_SKIP)] ? $::env(METAL_SKIP) : {}}]

proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set box [$wire getBBox]
  list [$wire getLength] [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# the signed-off layout
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set start_wires {}
foreach net [$block getNets] {
  dict set start_wires [$net getName] [wire_print $net]
}

# the plan: change REGISTER load INSTANCE PIN gate MASTER output PIN INPUT=NET ...
set touched {}
set used {}
set plan [open $::env(METAL_PLAN)]
while {[gets $plan line] >= 0} {
  if {[lindex $line 0] ne "change"} continue
  lassign $line - register - load_name load_pin - master - output
  set load [$block findInst $load_name]
  if {$load eq "NULL"} { utl::error FLW 960 "No instance $load_name in the layout." }
  set load_term [$load findITerm $load_pin]
  lassign [$load getLocation] load_x load_y

  # nearest spare of the kind whose output is free and whose inputs are still tied, leaving out
  # those whose routes moved other nets in an earlier try
  set spare NULL
  set best 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
    if {[$inst getName] in $skipped} continue
    if {[[$inst findITerm $output] getNet] ne "NULL"} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $load_x) + abs($y - $load_y)}]
    if {$spare eq "NULL" || $distance < $best} {
      set spare $inst
      set best $distance
    }
  }
  if {$spare eq "NULL"} { utl::error FLW 961 "No free spare $master for $register." }

  # inputs off the tie, onto the plan's nets; the output drives the load pin
  # The spare and its tie net are kept from the repairs by dont_touch, which the edit lifts for a
  # moment.
  $spare setDoNotTouch 0
  foreach connection [lrange $line 9 end] {
    lassign [split $connection =] pin net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { utl::error FLW 962 "No net $net_name in the layout." }
    set term [$spare findITerm $pin]
    set tie [$term getNet]
    $tie setDoNotTouch 0
    $term disconnect
    $term connect $net
    $tie setDoNotTouch 1
    dict set touched [$tie getName] $tie
    dict set touched $net_name $net
  }
  set old [$load_term getNet]
  set new [odb::dbNet_create $block [$spare getName]_y]
  [$spare findITerm $output] connect $new
  $load_term disconnect
  $load_term connect $new
  dict set touched [$old getName] $old
  dict set touched [$new getName] $new
  $spare setDoNotTouch 1
  lappend used [$spare getName]
  utl::info FLW 963 [format "%s: %s/%s now driven by %s (%s), %.1f um away." $register $load_name $load_pin \
    [$spare getName] $master [expr {$best / double([$block getDbUnitsPerMicron])}]]
}
close $plan
if {![llength $used]} { utl::error FLW 964 "The plan holds no change." }

# only the touched nets lose their wires and are routed again
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $reports/5_4_metal_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
global_connect

# what the change touched
set added {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added $name
  } elseif {[dict get $start_cells $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    lappend moved $name
  }
}
set removed [expr {[dict size $start_cells] + [llength $added] - [llength [$block getInsts]]}]
set rerouted {}
set new_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_wires $name]} {
    lappend new_nets $name
  } elseif {[dict get $start_wires $name] ne [wire_print $net]} {
    lappend rerouted $name
  }
}
set out [open $reports/5_4_metal_changes.txt w]
puts $out "spares used: $used"
puts $out "cells added [llength $added], removed $removed, changed or moved [llength $moved]"
puts $out "nets new [llength $new_nets], rerouted [llength $rerouted], with pins changed [dict size $touched]"
foreach name $new_nets { puts $out "new $name" }
foreach name $rerouted { puts $out "rerouted $name[expr {[dict exists $touched $name] ? "" : " (pins unchanged)"}]" }
close $out
utl::info FLW 965 [format "Metal change: %d spares used; cells added %d, removed %d, moved %d; nets new %d, rerouted %d." \
  [llength $used] [llength $added] $removed [llength $moved] [llength $new_nets] [llength $rerouted]]
if {[llength $added] || $removed || [llength $moved]} {
  utl::error FLW 966 "The metal change altered cells, see $reports/5_4_metal_changes.txt."
}

# the changed registers' paths on extracted wires, at each corner on its own
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_4_metal.spef
set_propagated_clock [all_clocks]
set out [open $reports/5_4_metal_paths.rpt w]
foreach scene [lmap scene [sta::scenes] { $scene name }] {
  read_spef -corner $scene $results/5_4_metal.spef
}
set plan [open $::env(METAL_PLAN)]
while {[gets $plan line] >= 0} {
  if {[lindex $line 0] ne "change"} continue
  set pin [get_pins [lindex $line 1]/D]
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    foreach side {max min} {
      set path [lindex [find_timing_paths -to $pin -path_delay $side -corner $scene] 0]
      set slack [get_property $path slack]
      puts $out [format "%s %s %s: %.1f ps from %s" [lindex $line 1] $scene [dict get {max setup min hold} $side] \
        $slack [get_full_name [get_property $path startpoint]]]
      utl::info FLW 967 [format "%s, %s at %s: %.1f ps." [lindex $line 1] [dict get {max setup min hold} $side] $scene $slack]
    }
  }
}
close $plan
close $out

orfs_write_db $results/5_route.odb
orfs_write_sdc $results/5_route.sdc
