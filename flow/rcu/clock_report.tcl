# Clock arrivals by corner, midway between early and late as the port budgets count them: the
# mean and spread of each clock's registers, the port registers' distance from the mean, and
# the macro clock pins against the mean.
namespace eval clock_report {}

proc clock_report::scenes {} {
  lmap scene [sta::scenes] { $scene name }
}

proc clock_report::arrival {pin scene} {
  with_output_to_variable report [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\((a?clk) \^\) r ([-0-9.]+):([-0-9.]+)} $report -> clock early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc clock_report::stats {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  list [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# clock pins of the top's own registers, by clock; the SRAMs count as registers to the timer
proc clock_report::registers {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match fakeregfile* [get_property $cell ref_name]]} continue
    lappend found $pin
  }
  return $found
}

proc clock_report::mean {pins scene} {
  set times [lsearch -all -inline -not [lmap pin $pins { arrival $pin $scene }] ""]
  lindex [stats $times] 0
}

# clock pins of the banks and the staging SRAMs
proc clock_report::macro_pins {} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rcu_bank" *] -filter "name == clk"] {
    lappend found $pin
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_64x64" *]] {
    if {[get_property $pin lib_pin_name] in {rclk wclk}} { lappend found $pin }
  }
  return $found
}

# The bank's clock insertion at a corner, from the timing view loaded there: the longest clock tree
# path of a rising edge at the given clock slew (ps). The shortest one ends at the bank's SRAMs,
# which lead its registers, so it says nothing about them.
proc clock_report::bank_insertion {scene {slew 20.0}} {
  set key [expr {$scene eq "fast" ? "FAST_LIB_FILES" : "SLOW_LIB_FILES"}]
  set view [lsearch -inline $::env($key) *rcu_bank_*.lib]
  set file [open $view]
  set text [read $file]
  close $file
  set scale [expr {[regexp {time_unit\s*:\s*"1ns"} $text] ? 1000.0 : 1.0}]
  if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)} $text found]} {
    utl::error FLW 930 "$view has no clk pin."
  }
  foreach kind {max_clock_tree_path} {
    if {![regexp -indices -start [lindex $found 0] "timing_type\\s*:\\s*$kind" $text at]} {
      utl::error FLW 931 "$view has no $kind on clk."
    }
    set rise [string first cell_rise $text [lindex $at 1]]
    regexp -start $rise {cell_rise\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}} $text -> template table
    regexp {values\s*\(\s*"([^"]*)"} $table -> values
    set values [lmap value [split $values ,] { expr {[string trim $value] * $scale} }]
    set index {}
    if {![regexp {index_1\s*\(\s*"([^"]*)"} $table -> index] && $template ne "scalar"} {
      set pattern [string map [list NAME $template] {lu_table_template\s*\(\s*NAME\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]*)"}]
      regexp $pattern $text -> index
    }
    set index [lmap value [split $index ,] { expr {[string trim $value] * $scale} }]
    set time [lindex $values 0]
    for {set i 1} {$i < [llength $index]} {incr i} {
      set low [lindex $index [expr {$i - 1}]]
      set high [lindex $index $i]
      if {$slew <= $high || $i == [llength $index] - 1} {
        set before [lindex $values [expr {$i - 1}]]
        set time [expr {$before + ($slew - $low) / ($high - $low) * ([lindex $values $i] - $before)}]
        break
      }
    }
  }
  return $time
}

proc clock_report::write {file} {
  set out [open $file w]

  # registers on port paths, with scan_en left out, as it is held in the functional mode
  set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] { get_full_name $port }] scan_en]
  set at_ports {}
  foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro]} { dict set at_ports [get_full_name $cell]/CLK 1 }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro]} { dict set at_ports [get_full_name $cell]/CLK 1 }
  }

  foreach scene [scenes] {
    puts $out "$scene:"
    set means {}
    foreach clock {clk aclk} {
      set times {}
      foreach pin [registers $clock] {
        set time [arrival $pin $scene]
        if {$time ne ""} { dict set times [get_full_name $pin] $time }
      }
      lassign [stats [dict values $times]] mean least most
      dict set means $clock $mean
      set worst 0.0
      set worst_pin ""
      set over 0
      set count 0
      dict for {name one} $at_ports {
        if {![dict exists $times $name]} continue
        incr count
        set off [expr {abs([dict get $times $name] - $mean)}]
        if {$off > 30.0} { incr over }
        if {$off > $worst} { set worst $off; set worst_pin $name }
      }
      puts $out [format "  %s: %d registers, mean %.1f, min %.1f, max %.1f, skew %.1f ps" $clock [dict size $times] \
        $mean $least $most [expr {$most - $least}]]
      puts $out [format "    %d port registers: farthest %.1f ps from the mean (%s), %d over 30 ps" $count $worst \
        $worst_pin $over]
    }
    puts $out [format "  aclk mean minus clk mean: %.1f ps" [expr {[dict get $means aclk] - [dict get $means clk]}]]
    set insertion [bank_insertion $scene]
    foreach pin [macro_pins] {
      set time [arrival $pin $scene]
      set name [get_full_name $pin]
      if {$time eq ""} {
        puts $out "  $name: unclocked"
      } elseif {[string match */clk $name]} {
        puts $out [format "  %s at %.1f, with the bank's insertion of %.1f its registers at %.1f, %+.1f ps from the mean" \
          $name $time $insertion [expr {$time + $insertion}] [expr {$time + $insertion - [dict get $means clk]}]]
      } else {
        puts $out [format "  %s at %.1f, %.1f ps ahead of the mean" $name $time [expr {[dict get $means clk] - $time}]]
      }
    }
  }
  close $out
}
