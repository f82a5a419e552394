# The SRAMs lead by at least 140 ps at the slow corner and 70 at the fast one, and are aimed a
# little above that: more lead costs hold at the slow corner on the SRAM to flop paths, whose
# 196 ps from the clock pin then barely cover the lead and the derates of the register tree.
namespace eval clock_balance {
  variable lead {slow 140.0 fast 70.0}
  variable lead_aim {slow 150.0 fast 80.0}
}

proc clock_balance::microns {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc clock_balance::place {cell x y} {
  set row [expr {round(0.27 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  $cell setLocation $x [expr {$y - $y % $row}]
  $cell setPlacementStatus PLACED
}

# the first free name with this prefix and a number
proc clock_balance::free_name {prefix} {
  set block [ord::get_db_block]
  for {set index 0} {[$block findInst ${prefix}_$index] ne "NULL"} {incr index} {}
  return ${prefix}_$index
}

# a clock buffer at x y (dbu) from a net to a new one
proc clock_balance::buffer {master name input x y} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$cell findITerm A] connect $input
  [$cell findITerm Y] connect $net
  place $cell $x $y
  return $net
}

# buffers at each point in turn, from a net; returns the last net
proc clock_balance::chain {master prefix input points} {
  set index 0
  foreach point $points {
    set input [buffer $master ${prefix}_$index $input {*}$point]
    incr index
  }
  return $input
}

# a stage between a net and all its loads but those of the named cells
proc clock_balance::stage {master name net keep x y} {
  set moved {}
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "INPUT" || [[$term getInst] getName] in $keep} continue
    lappend moved $term
  }
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  foreach term $moved {
    $term disconnect
    $term connect $out
  }
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $out
  place $cell $x $y
  return $cell
}

proc clock_balance::root_buffer {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "INPUT"} { return [$term getInst] }
  }
  utl::error FLW 932 "The $port port drives no clock buffer."
}

proc clock_balance::centre {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# points evenly along a straight run, none further apart than step, the last at the end
proc clock_balance::run_points {from to fixed step} {
  set count [expr {max(1, int(ceil(abs($to - $from) / double($step))))}]
  set points {}
  for {set i 1} {$i <= $count} {incr i} {
    lappend points [list [expr {$from + $i * ($to - $from) / $count}] $fixed]
  }
  return $points
}

# the number of further stages, each of the given delay by corner, that leaves the smallest
# error at the worst corner
proc clock_balance::stage_count {errors delays} {
  set best 0
  set best_error inf
  for {set count 0} {$count < 24} {incr count} {
    set worst 0.0
    dict for {scene error} $errors {
      set worst [expr {max($worst, abs($error - $count * [dict get $delays $scene]))}]
    }
    if {$worst < $best_error} {
      set best $count
      set best_error $worst
    }
  }
  return $best
}

# every register a quarter: the mean moves by a picosecond or two at most
proc clock_balance::mean {pins scene} {
  set sample {}
  for {set i 0} {$i < [llength $pins]} {incr i 4} { lappend sample [lindex $pins $i] }
  clock_report::mean $sample $scene
}

proc clock_balance::latest {pins scene} {
  tcl::mathfunc::max {*}[lmap pin $pins { clock_report::arrival $pin $scene }]
}

proc clock_balance::bank_pins {} {
  lmap pin [clock_report::macro_pins] { if {![string match */clk [get_full_name $pin]]} continue; set pin }
}

proc clock_balance::sram_pins {} {
  lmap pin [clock_report::macro_pins] { if {[string match */clk [get_full_name $pin]]} continue; set pin }
}

# A late branch gets BUFx4 stages: one is put in and measured at every corner, then the count
# that leaves the least error at the worst corner follows. Each item is a name, the errors by
# corner (ps of delay missing), a command that measures the branch at a corner and a command
# that adds one stage.
proc clock_balance::pad {items refresh} {
  set scenes [clock_report::scenes]
  set padded {}
  foreach item $items {
    lassign $item name errors measure add
    if {min([dict get $errors slow] / 2.0, [dict get $errors fast]) <= 6.0} continue
    set before {}
    foreach scene $scenes { dict set before $scene [{*}$measure $scene] }
    {*}$add
    lappend padded [list $name $errors $measure $add $before]
  }
  if {![llength $padded]} return
  {*}$refresh
  foreach item $padded {
    lassign $item name errors measure add before
    set delays {}
    foreach scene $scenes { dict set delays $scene [expr {max(1.0, [{*}$measure $scene] - [dict get $before $scene])}] }
    set left [dict map {scene error} $errors { expr {$error - [dict get $delays $scene]} }]
    set more [stage_count $left $delays]
    for {set i 0} {$i < $more} {incr i} { {*}$add }
    utl::info FLW 942 "$name: [expr {$more + 1}] stages of [dict values $delays] ps added."
  }
  {*}$refresh
}

proc clock_balance::pad_bank {bank} {
  set term [[[ord::get_db_block] findInst $bank] findITerm clk]
  lassign [centre $term] x y
  set middle [expr {[[[ord::get_db_block] getDieArea] yMax] / 2}]
  set y [expr {$y > $middle ? $y - [microns 5] : $y + [microns 5]}]
  set input [$term getNet]
  $term disconnect
  $term connect [buffer BUFx4_ASAP7_75t_R [free_name bank_clock_pad_$bank] $input $x $y]
}

proc clock_balance::pad_net {driver prefix} {
  set cell [[ord::get_db_block] findInst $driver]
  lassign [$cell getLocation] x y
  stage BUFx4_ASAP7_75t_R [free_name $prefix] [[$cell findITerm Y] getNet] {} $x $y
}

proc clock_balance::pad_port {port prefix} {
  lassign [[root_buffer $port] getLocation] x y
  stage BUFx4_ASAP7_75t_R [free_name $prefix] [[[ord::get_db_block] findBTerm $port] getNet] {} $x $y
}

proc clock_balance::bank_arrival {pin scene} { clock_report::arrival $pin $scene }
proc clock_balance::aclk_mean {registers scene} { mean $registers $scene }

proc clock_balance::run {refresh} {
  keep unset_dont_touch
  variable lead
  variable lead_aim
  set scenes [clock_report::scenes]
  set core [clock_report::registers clk]
  set register_port [clock_report::registers aclk]
  set means {}
  set insertion {}
  foreach scene $scenes {
    dict set means $scene [mean $core $scene]
    dict set insertion $scene [clock_report::bank_insertion $scene]
  }

  # banks to the mean, the SRAM lead down to its aim, aclk to the clk mean
  set items {}
  foreach pin [bank_pins] {
    set bank [get_name [get_cells -of_objects $pin]]
    set errors [dict map {scene mean} $means { expr {$mean - [clock_report::arrival $pin $scene] - [dict get $insertion $scene]} }]
    lappend items [list $bank $errors [list clock_balance::bank_arrival $pin] [list clock_balance::pad_bank $bank]]
  }
  set srams [sram_pins]
  set errors [dict map {scene mean} $means { expr {$mean - [latest $srams $scene] - [dict get $lead_aim $scene]} }]
  lappend items [list "SRAM lead" $errors [list clock_balance::latest $srams] [list clock_balance::pad_net sram_clock_fifo sram_clock_pad]]
  set errors [dict map {scene mean} $means { expr {$mean - [mean $register_port $scene]} }]
  lappend items [list aclk $errors [list clock_balance::aclk_mean $register_port] [list clock_balance::pad_port aclk aclk_trunk]]
  pad $items $refresh

  foreach scene $scenes {
    set mean [mean $core $scene]
    foreach pin [bank_pins] {
      utl::info FLW 936 [format "%s %s: clock pin at %.1f ps, registers %+.1f ps from the top's mean." $scene \
        [get_full_name $pin] [clock_report::arrival $pin $scene] \
        [expr {[clock_report::arrival $pin $scene] + [dict get $insertion $scene] - $mean}]]
    }
    set sram_lead [expr {$mean - [latest $srams $scene]}]
    utl::info FLW 939 [format "%s: SRAM clock pins lead the registers by %.1f ps or more." $scene $sram_lead]
    if {$sram_lead < [dict get $lead $scene]} {
      utl::error FLW 941 "The SRAM clock pins lead the registers by too little at the $scene corner."
    }
    utl::info FLW 937 [format "%s: aclk registers %+.1f ps from the clk mean." $scene [expr {[mean $register_port $scene] - $mean}]]
  }
}

# The hand-built cells stay as built through the repairs that follow, and are freed again
# only for the balance.
proc clock_balance::keep {{command set_dont_touch}} {
  foreach cell [[ord::get_db_block] getInsts] {
    if {![regexp {^(bank_clock|sram_clock|clock_trunk|aclk_trunk)_} [$cell getName]]} continue
    $command [get_cells [$cell getName]]
    $command [get_nets [[[$cell findITerm Y] getNet] getName]]
    $command [get_nets [[[$cell findITerm A] getNet] getName]]
  }
}

# a stage taken out: its loads go back on its input net, whose wires are rerouted
proc clock_balance::remove_stage {cell} {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm Y] getNet]
  foreach term [$output getITerms] {
    if {[$term getIoType] ne "INPUT"} continue
    $term disconnect
    $term connect $input
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  if {[$input getWire] ne "NULL"} { odb::dbWire_destroy [$input getWire] }
}

# On the extracted layout the register tree can come out earlier than on the global routes. Pad
# stages of a branch that is now late are taken out again, as many as leave the least error at
# the worst corner. Returns the number taken out.
proc clock_balance::trim {} {
  keep unset_dont_touch
  set block [ord::get_db_block]
  set scenes [clock_report::scenes]
  set core [clock_report::registers clk]
  set register_port [clock_report::registers aclk]
  set means {}
  set insertion {}
  foreach scene $scenes {
    dict set means $scene [mean $core $scene]
    dict set insertion $scene [clock_report::bank_insertion $scene]
  }

  set groups {}
  foreach pin [bank_pins] {
    set bank [get_name [get_cells -of_objects $pin]]
    set errors [dict map {scene mean} $means { expr {$mean - [clock_report::arrival $pin $scene] - [dict get $insertion $scene]} }]
    lappend groups [list $bank "^bank_clock_pad_${bank}_\[0-9\]+\$" $errors]
  }
  set errors [dict map {scene mean} $means { expr {$mean - [mean $register_port $scene]} }]
  lappend groups [list aclk {^aclk_trunk_[0-9]+$} $errors]

  set removed 0
  foreach group $groups {
    lassign $group name pattern errors
    set stages [lmap cell [$block getInsts] { if {![regexp $pattern [$cell getName]]} continue; set cell }]
    if {![llength $stages]} continue
    set delays {}
    foreach scene $scenes {
      set cell [lindex $stages 0]
      dict set delays $scene [expr {[clock_report::arrival [get_pins [$cell getName]/Y] $scene] - [clock_report::arrival [get_pins [$cell getName]/A] $scene]}]
    }
    set best 0
    set best_error inf
    for {set count 0} {$count <= [llength $stages]} {incr count} {
      set worst 0.0
      dict for {scene error} $errors { set worst [expr {max($worst, abs($error + $count * [dict get $delays $scene]))}] }
      if {$worst < $best_error} {
        set best $count
        set best_error $worst
      }
    }
    for {set i 0} {$i < $best} {incr i} { remove_stage [lindex $stages $i] }
    utl::info FLW 943 [format "%s: %d of %d stages taken out, %.1f ps left at the worst corner." $name $best [llength $stages] $best_error]
    incr removed $best
  }
  keep
  return $removed
}
