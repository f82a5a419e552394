# gatesyn tools/synth.tcl TOP OUT SDC SOURCES..
# The bank is built on its own. The top is built with rcu_bank as a black box.
lassign $argv top out sdc
set sources [lrange $argv 3 end]
file mkdir $out

set threads 4
if {[info exists env(NUM_CORES)]} { set threads $env(NUM_CORES) }
set_thread_count $threads

# slow corner, three thresholds, macros last
set platform $env(FLOW_HOME)/platforms/asap7
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro [dict get {rcu_bank fakeregfile_128x64 rcu fakeregfile_64x64} $top]
lappend libs $platform/lib/NLDM/$macro.lib
read_liberty {*}$libs

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$macro.lef
flow_source $platform/setRC.tcl

# cells
# Every flip-flop must have a scan twin of the same drive, so only DFFHQN and DFFLQN stay.
# The scan flops themselves are placed by the scan step, not by synthesis. The fast-corner view
# of the RVT XOR2 and XNOR2 cells lacks arcs, which would leave hold through them untimed.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL*
  SDF* ICG*
  XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R
}
unset_dont_use ICGx1_ASAP7_75t_R

# registers as written
set_reset_inputs [dict get {rcu_bank rst_n rcu {rst_n arst_n}} $top]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R

read_rtl -top $top -ignore_assertions {*}[expr {$top eq "rcu" ? "-blackbox rcu_bank" : ""}] {*}$sources
read_sdc -read_dir /opt/signoff $sdc

set effort medium
if {[info exists env(SYNTH_EFFORT)]} { set effort $env(SYNTH_EFFORT) }
synthesize -effort $effort -stages $out/stages
write_hints $out/hints

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage -flat > $out/cells.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v

# threshold mix, held to 35% SLVT
set counts [dict create R 0 L 0 SL 0 other 0]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL] + [dict get $counts other]}]
set share [expr {100.0 * [dict get $counts SL] / $total}]
set summary [open $out/vt.txt w]
puts $summary [format "cells %d rvt %d lvt %d slvt %d other %d slvt_pct %.1f" $total \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] [dict get $counts other] $share]
close $summary
puts [format "SLVT share %.1f%% of %d cells" $share $total]
if {$share > 35.0} {
  puts "Error: SLVT share over the 35% limit"
  exit 1
}
