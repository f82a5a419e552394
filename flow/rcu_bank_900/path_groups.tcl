# Worst setup slack of the grade's named path groups at one stage: the lanes' three adder stages,
# the operand select into stage 1 from the SRAMs, the A3 result and the W1 copy, and the result
# and copy registers themselves.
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

proc worst {label args} {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    puts [format "%-34s no path" $label]
    return
  }
  set path [lindex $paths 0]
  puts [format "%-34s %8.1f ps  %s -> %s" $label [expr {[$path slack] * 1e12}] \
    [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
}

set s1 [get_pins -hierarchical u_pipe.lanes*.u_add.s1_*/D]
set s2 [get_pins -hierarchical u_pipe.lanes*.u_add.s2_*/D]
set sum [get_pins -hierarchical u_pipe.lanes*.u_add.sum*/D]
set copy [get_pins -hierarchical u_pipe.w1_result*/D]
set srams [get_cells -filter "ref_name == fakeregfile_128x64" *]

puts "stage $::env(PATH_STAGE), slow corner, wires from $wires"
worst "stage 1 (operand select)" -to $s1 -scene slow
worst "stage 1 from the SRAMs" -from $srams -to $s1 -scene slow
worst "stage 1 from the A3 result" -from [get_pins -hierarchical u_pipe.lanes*.u_add.sum*/CLK] -to $s1 -scene slow
worst "stage 1 from the W1 copy" -from [get_pins -hierarchical u_pipe.w1_result*/CLK] -to $s1 -scene slow
worst "stage 1 to 2" -to $s2 -scene slow
worst "stage 2 to 3 (A3 result)" -to $sum -scene slow
worst "W1 copy" -to $copy -scene slow
worst "SRAM write from the A3 result" -from [get_pins -hierarchical u_pipe.lanes*.u_add.sum*/CLK] -to $srams -scene slow
worst "whole bank" -scene slow
