source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set bank_master [[ord::get_db] findMaster rcu_bank]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set spine_height [expr { $die_height - 2 * $bank_height }]
set middle [$block micronsToDbu [expr { $die_width / 2.0 }]]

proc net_box { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if { [llength $xs] < 2 } {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# nets across the middle of the spine against its horizontal tracks
set crossing 0
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" } {
    continue
  }
  set box [net_box $net]
  if { $box != {} && [lindex $box 0] < $middle && [lindex $box 2] > $middle } {
    incr crossing
  }
}
set tracks {}
foreach layer_name {M2 M4 M6} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pitch [ord::dbu_to_microns [$layer getPitch]]
  lappend tracks $layer_name [expr { int($spine_height / $pitch) }]
}
puts "rcu spine: [format %.2f $spine_height] um, $crossing signal nets cross the middle,\
  horizontal tracks [dict values $tracks] on [dict keys $tracks] before adjustment and straps"

# global route on the placement
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose \
  -congestion_report_file $reports/3_place_congestion.rpt
report_wire_length -summary -global_route

# global-route wires across the middle of the spine, by layer, against the tracks left by the adjustment
set spine_bottom [$block micronsToDbu $bank_height]
set spine_top [$block micronsToDbu [expr { $die_height - $bank_height }]]
set used [dict create M2 0 M4 0 M6 0]
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" } {
    continue
  }
  set layers {}
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set box [$guide getBox]
    if { [dict exists $used $layer] && [$box xMin] < $middle && [$box xMax] > $middle
         && [$box yMin] < $spine_top && [$box yMax] > $spine_bottom } {
      dict set layers $layer 1
    }
  }
  foreach layer [dict keys $layers] {
    dict incr used $layer
  }
}
foreach layer {M2 M4 M6} {
  set free [expr { int([dict get $tracks $layer] * 0.75) }]
  puts [format "rcu spine middle %s: %4d nets on %4d tracks (%.0f%%)" $layer [dict get $used $layer] $free \
    [expr { 100.0 * [dict get $used $layer] / $free }]]
}
estimate_parasitics -global_routing

# slow corner
report_worst_slack -max
report_tns -max
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $reports/3_place_slow_ends.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  > $reports/3_place_slow_paths.rpt

# paths between the spine registers and the bank pins
proc pin_xy { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm == "NULL" } {
    set bterm [sta::sta_to_db_port [get_port [get_full_name $pin]]]
    set box [$bterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return [lrange [$iterm getAvgXY] 1 2]
}

proc distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  return [ord::dbu_to_microns [expr { abs($ax - $bx) + abs($ay - $by) }]]
}

set out [open $reports/3_place_bank_paths.rpt w]
puts $out [format "%-22s %-7s %6s %9s %9s %11s %9s" bank side paths "far um" "far ps" "worst ps" "worst um"]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "rcu_bank" } {
    continue
  }
  set name [$inst getName]
  foreach side {in out} {
    if { $side == "in" } {
      set ends [find_timing_paths -path_delay max -corner slow -to [get_pins $name/in_*] \
        -group_path_count 1000 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -path_delay max -corner slow -through [get_pins $name/out_*] \
        -group_path_count 1000 -endpoint_path_count 1]
    }
    set far 0
    set far_delay 0
    set worst_delay 0
    set worst_far 0
    foreach end $ends {
      set points [get_property $end points]
      if { $side == "in" } {
        set from [get_property [lindex $points 0] pin]
        set to [get_property $end endpoint]
        set delay [get_property $end arrival]
      } else {
        foreach point $points {
          if { [string match "$name/out_*" [get_full_name [get_property $point pin]]] } {
            set from [get_property $point pin]
            set start [get_property $point arrival]
          }
        }
        set to [get_property $end endpoint]
        set delay [expr { [get_property $end arrival] - $start }]
      }
      set length [distance [pin_xy $from] [pin_xy $to]]
      if { $length > $far } {
        set far $length
        set far_delay $delay
      }
      if { $delay > $worst_delay } {
        set worst_delay $delay
        set worst_far $length
      }
    }
    puts $out [format "%-22s %-7s %6d %9.1f %9.1f %11.1f %9.1f" $name $side [llength $ends] \
      $far $far_delay $worst_delay $worst_far]
  }
}
close $out
puts [exec cat $reports/3_place_bank_paths.rpt]
