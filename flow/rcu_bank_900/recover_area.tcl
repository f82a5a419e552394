# Area recovery between global and detailed placement. Logic gates that keep more than 15% of the
# period in hand are taken down in drive before legalization, a step a round for up to four rounds.
# A gate goes back where that left it under 10% of the period, or where its net then breaks the
# library's slew or capacitance limit. Flip-flops, clock gates, ties, spare cells and the lanes'
# critical cones, which keep less, stay as they are. The step ends with the limits as the
# electrical repair left them, so that the figure the floorplan check reads is not undone by a
# later repair.
estimate_parasitics -placement
set period [get_property [get_clocks clk] period]
set keep [expr {0.15 * $period}]
set least [expr {0.10 * $period}]

proc drive_value {text} {
  expr {double([string map {p .} [expr {[string index $text 0] eq "p" ? "0$text" : $text}]])}
}

proc barred {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# the next smaller drive of the same kind and threshold
proc smaller_cell {cell} {
  set name [get_name $cell]
  if {![regexp {^(.+)x([0-9p]+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> kind drive fast vt]} { return "" }
  set own [drive_value $drive]
  set best ""
  set best_drive 0.0
  foreach other [sta::find_equiv_cells $cell] {
    set other_name [get_name $other]
    if {![regexp {^(.+)x([0-9p]+)(f?)_ASAP7_75t_(R|L|SL)$} $other_name -> other_kind other_drive other_fast other_vt]} continue
    if {$other_kind ne $kind || $other_fast ne $fast || $other_vt ne $vt || [barred $other_name]} continue
    set value [drive_value $other_drive]
    if {$value < $own && $value > $best_drive} {
      set best $other
      set best_drive $value
    }
  }
  return $best
}

proc worst_output_slack {inst} {
  set worst ""
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e20} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc electrical_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# the instances that drive a net with a slew or capacitance violation, and those that drive them
proc violating_drivers {} {
  set report [file join $::env(OBJECTS_DIR) recover_area_limits.txt]
  report_check_types -max_slew -max_capacitance -violators > $report
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set drivers [dict create]
  foreach line $lines {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      utl::error FLW 941 "Area recovery: the limit report names $name, which is no pin."
    }
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    foreach driver $pin {
      set inst [get_cells -of_objects $driver]
      dict set drivers [get_full_name $inst] 1
      # a slower input edge also raises the slew at the output, so the gates in front count too
      foreach input [get_pins -of_objects $inst -filter "direction == input"] {
        foreach before [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
          dict set drivers [get_full_name [get_cells -of_objects $before]] 1
        }
      }
    }
  }
  return $drivers
}

# one drive down a round
proc recover_round {keep least} {
  set changed {}
  foreach inst [get_cells *] {
    set cell [get_lib_cells -of_objects $inst]
    if {$cell eq "" || [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP|TIE)} [get_name $cell]]} continue
    if {[string match spare_* [get_full_name $inst]]} continue
    set slack [worst_output_slack $inst]
    if {$slack eq "" || $slack < $keep} continue
    set target [smaller_cell $cell]
    if {$target eq ""} continue
    lappend changed [list [get_full_name $inst] [get_full_name $cell] [get_full_name $target] \
      [expr {[get_property $cell area] - [get_property $target area]}]]
  }
  foreach change $changed {
    lassign $change inst - target
    replace_cell $inst $target
  }

  # gates whose slack fell too far take their cell back
  set restored [dict create]
  foreach change $changed {
    lassign $change inst cell
    set slack [worst_output_slack [get_cells $inst]]
    if {$slack ne "" && $slack < $least} {
      replace_cell $inst $cell
      dict set restored $inst 1
    }
  }

  # and so do gates whose net now breaks a limit, until none of this round's gates drives one
  for {set pass 0} {$pass < 8} {incr pass} {
    set drivers [violating_drivers]
    set back 0
    foreach change $changed {
      lassign $change inst cell
      if {[dict exists $restored $inst] || ![dict exists $drivers $inst]} continue
      replace_cell $inst $cell
      dict set restored $inst 1
      incr back
    }
    if {$back == 0} break
  }

  set saved 0.0
  foreach change $changed {
    lassign $change inst - - gain
    if {![dict exists $restored $inst]} { set saved [expr {$saved + $gain}] }
  }
  list [expr {[llength $changed] - [dict size $restored]}] [dict size $restored] $saved
}

set violations_before [electrical_violations]
set total_changed 0
set total_restored 0
set total_saved 0.0
for {set round 0} {$round < 4} {incr round} {
  lassign [recover_round $keep $least] changed restored saved
  incr total_changed $changed
  incr total_restored $restored
  set total_saved [expr {$total_saved + $saved}]
  if {$changed == 0} break
}
set violations_after [electrical_violations]
utl::info FLW 940 [format "Area recovery in %d rounds: %d drive steps down, %d put back, %.1f um2 saved; setup WNS %.1f ps; slew and capacitance violations %d before, %d after." \
  $round $total_changed $total_restored $total_saved [sta::worst_slack -max] $violations_before $violations_after]
if {$violations_after > $violations_before} {
  utl::error FLW 942 "Area recovery left $violations_after slew and capacitance violations, $violations_before before it."
}
source [file dirname [info script]]/../rcu_bank/utilization.tcl
