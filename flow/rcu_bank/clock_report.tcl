# Clock arrivals by corner: the mean, spread and skew of the register tree, the port registers'
# distance from the mean, and the SRAM clock pins' lead on it. Times are midway between early
# and late arrival, as the port budgets count them.
namespace eval clock_report {}

proc clock_report::arrival {pin scene} {
  with_output_to_variable report [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# register clock pins, without the SRAMs
proc clock_report::registers {} {
  set found {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend found $pin }
  }
  return $found
}

proc clock_report::scenes {} {
  lmap scene [sta::scenes] { $scene name }
}

proc clock_report::stats {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  list [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc clock_report::write {file} {
  set out [open $file w]
  set registers [registers]

  # registers behind a clock gate, found from the gates down through the tree's buffers
  set gated {}
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend nets [[$inst findITerm GCLK] getNet] }
  }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach term [$net getITerms] {
        if {[$term getIoType] ne "INPUT"} continue
        set inst [$term getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          dict set gated [string map {\\ ""} [$inst getName]]/[[$term getMTerm] getName] 1
        }
      }
    }
    set nets $next
  }

  # registers on port paths, with scan_en left out, as it is held in the functional mode
  set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] { get_full_name $port }] scan_en]
  set at_ports {}
  foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only] {
    dict set at_ports [get_full_name [get_cells -of_objects $pin]]/CLK 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    dict set at_ports [get_full_name [get_cells -of_objects $pin]]/CLK 1
  }
  set srams {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64" *]] {
    if {[get_property $pin lib_pin_name] in {rclk wclk}} { lappend srams $pin }
  }
  puts $out [format "%d registers (%d behind clock gates), %d at ports, %d SRAM clock pins" \
    [llength $registers] [dict size $gated] [dict size $at_ports] [llength $srams]]
  foreach scene [scenes] {
    set all {}
    set free {}
    set behind {}
    set times {}
    foreach pin $registers {
      set time [arrival $pin $scene]
      if {$time eq ""} continue
      set name [get_full_name $pin]
      dict set times $name $time
      lappend all $time
      if {[dict exists $gated $name]} { lappend behind $time } else { lappend free $time }
    }
    lassign [stats $all] mean least most
    puts $out [format "\n%s: registers mean %.1f, min %.1f, max %.1f, skew %.1f ps" $scene $mean $least $most [expr {$most - $least}]]
    if {[llength $free]} { puts $out [format "  ungated %d: mean %.1f, min %.1f, max %.1f" [llength $free] {*}[stats $free]] }
    if {[llength $behind]} { puts $out [format "  gated %d: mean %.1f, min %.1f, max %.1f" [llength $behind] {*}[stats $behind]] }
    set worst 0.0
    set worst_pin ""
    set over 0
    dict for {name one} $at_ports {
      if {![dict exists $times $name]} continue
      set off [expr {abs([dict get $times $name] - $mean)}]
      if {$off > 30.0} { incr over }
      if {$off > $worst} { set worst $off; set worst_pin $name }
    }
    puts $out [format "  port registers: farthest %.1f ps from the mean (%s), %d over 30 ps" $worst $worst_pin $over]
    foreach pin $srams {
      set time [arrival $pin $scene]
      if {$time eq ""} { puts $out "  [get_full_name $pin]: unclocked"; continue }
      puts $out [format "  %s at %.1f, %.1f ps ahead of the mean" [get_full_name $pin] $time [expr {$mean - $time}]]
    }
  }
  close $out
}
