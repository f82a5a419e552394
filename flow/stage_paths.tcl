# One stage of a layout with the wires that stage has, and the worst path of a group by slack.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATH_STAGE).odb $::env(PATH_STAGE).sdc
source $::env(LAYER_PARASITICS_FILE)
set spef $::env(RESULTS_DIR)/$::env(PATH_STAGE).spef
if {[file exists $spef]} {
  foreach scene [lmap scene [sta::scenes] { $scene name }] { read_spef -corner $scene $spef }
  set wires extracted
} elseif {$::env(PATH_STAGE) eq "5_1_grt"} {
  estimate_parasitics -global_routing
  set wires "global routes"
} else {
  estimate_parasitics -placement
  set wires placement
}
if {$::env(PATH_STAGE) ne "3_place"} { set_propagated_clock [all_clocks] }

proc worst {label side scene args} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -scene $scene {*}$args]
  if {![llength $paths]} {
    puts [format "%-40s no path" $label]
    return
  }
  set path [lindex $paths 0]
  puts [format "%-40s %8.1f ps  %s -> %s" $label [expr {[$path slack] * 1e12}] \
    [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
}
