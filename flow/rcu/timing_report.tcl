# Slack by corner, cells and area, into the log and, where ::timing_report names a file, with the
# worst paths into that file.
set block [ord::get_db_block]
set lines {}
foreach scene [lmap scene [sta::scenes] { $scene name }] {
  lappend lines [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}

set counts [dict create R 0 L 0 SL 0]
set total 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr total
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
}
lappend lines [format "cells %d, %.0f um2: RVT %d, LVT %d, SLVT %d (%.1f%%)" $total $area \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
foreach line $lines { utl::info FLW 940 $line }

if {[info exists ::timing_report]} {
  set out [open $::timing_report w]
  puts $out [join $lines \n]
  close $out
  report_checks -path_delay max -group_path_count 20 -format end >> $::timing_report
  report_checks -path_delay min -group_path_count 20 -format end >> $::timing_report
  report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $::timing_report
  report_checks -path_delay min -fields {fanout cap slew} -digits 1 >> $::timing_report
}
