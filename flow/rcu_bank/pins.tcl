# Every signal pin is on the bottom edge, which faces the spine at the top level. The data pins of
# lane pair k lie under SRAM k, inputs to the west of outputs, and address, control, clock and scan
# pins lie at the centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]

# M5 tracks, every third one, clear of the M5 supply straps
namespace eval pin_plan {
  variable track_offset 0.012
  variable track_pitch 0.048
  variable pin_pitch 0.144
  variable strap_pitch 5.4
}
set pin_plan::strap_start [expr {$core_left + 0.3 - 0.1}]
set pin_plan::strap_end [expr {$core_left + 0.612 + 0.1}]

proc pin_plan::free_tracks {start count} {
  variable track_offset
  variable track_pitch
  variable pin_pitch
  variable strap_pitch
  variable strap_start
  variable strap_end
  set x [expr {$track_offset + ceil(($start - $track_offset) / $track_pitch) * $track_pitch}]
  set found {}
  while {[llength $found] < $count} {
    set phase [expr {fmod($x - $strap_start + 100 * $strap_pitch, $strap_pitch)}]
    if {$phase > $strap_end - $strap_start} {
      lappend found [format %.3f $x]
      set x [expr {$x + $pin_pitch}]
    } else {
      set x [expr {$x + $track_pitch}]
    }
  }
  return $found
}

proc pin_plan::place_group {centre names} {
  variable pin_pitch
  set first [free_tracks [expr {$centre - [llength $names] * $pin_pitch / 2}] [llength $names]]
  set shift [expr {$centre - ([lindex $first 0] + [lindex $first end]) / 2}]
  foreach name $names x [free_tracks [expr {[lindex $first 0] + $shift}] [llength $names]] {
    place_pin -pin_name $name -layer M5 -location [list $x 0.096] -pin_size {0.024 0.192}
  }
}

proc pin_plan::bits {name low high} {
  set found {}
  for {set i $low} {$i <= $high} {incr i} { lappend found "$name\[$i\]" }
  return $found
}

# data pins of each lane pair
for {set k 0} {$k < 4} {incr k} {
  set centre [expr {$core_left + ($k + 0.5) * $core_width / 4}]
  set names [concat \
    [pin_plan::bits in_mask [expr {2 * $k}] [expr {2 * $k + 1}]] \
    [pin_plan::bits in_data [expr {64 * $k}] [expr {64 * $k + 63}]] \
    [pin_plan::bits out_data [expr {64 * $k}] [expr {64 * $k + 63}]] \
    [pin_plan::bits out_mask [expr {2 * $k}] [expr {2 * $k + 1}]]]
  pin_plan::place_group $centre $names
}

# address, control, clock and scan pins
set names [concat \
  [pin_plan::bits scan_in 0 7] scan_en \
  in_valid in_probe [pin_plan::bits in_opcode 0 1] [pin_plan::bits in_addr 0 34] credit_return \
  rst_n clk cfg_age_enable [pin_plan::bits cfg_age_threshold 0 7] evt_discard \
  drain_req drain_grant out_valid out_probe out_present out_last [pin_plan::bits out_opcode 0 1] [pin_plan::bits out_addr 0 34] \
  [pin_plan::bits scan_out 0 7]]
pin_plan::place_group [expr {$core_left + $core_width / 2}] $names

foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 901 "Pin [$term getName] has no place in the pin plan."
  }
}
