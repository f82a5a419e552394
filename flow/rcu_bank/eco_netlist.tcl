# The patched netlist, shaped like the signed-off layout where its function allows: the layout's
# clock gates with their own sinks, and every flop the scan cell that it is there, at the same
# place of the same chain.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(ECO_SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set here [file dirname [info script]]

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

proc loads {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { lappend found $term }
  }
  return $found
}

# clock gates
# Synthesis shares the registers of one enable out among several gates anew on every run. Each
# gate of the layout is built again for the registers that it clocks there and that keep its
# enable, so that the tree keeps its sinks. A register whose enable changed joins the nearest
# gate of the layout that has its new enable, or a new gate where none has.
set clock [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set layout_source {}
set layout_place {}
set gate_cell {}
set gate_place {}
foreach line [read_lines $::env(CLOCK_FILE)] {
  switch [lindex $line 0] {
    sink {
      lassign $line - name pin source x y
      dict set layout_source [list $name $pin] $source
      dict set layout_place $name [list $x $y]
    }
    gate {
      lassign $line - name cell x y
      dict set gate_cell $name $cell
      dict set gate_place $name [list $x $y]
    }
  }
}

set enable {}
foreach term [loads $clock] {
  if {![string match ICG* [[[$term getInst] getMaster] getName]]} {
    dict set enable [list [[$term getInst] getName] [[$term getMTerm] getName]] [$clock getName]
  }
}
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lappend gates $inst
  foreach term [loads [[$inst findITerm GCLK] getNet]] {
    dict set enable [list [[$term getInst] getName] [[$term getMTerm] getName]] [[[$inst findITerm ENA] getNet] getName]
  }
}

# the enable that most of a layout gate's registers still have
array set count {}
dict for {key net} $enable {
  if {![dict exists $layout_source $key]} { utl::error FLW 982 "Clock pin [join $key /] is not in the layout." }
  incr count([list [dict get $layout_source $key] $net])
}
set main [dict create $::env(CLOCK_PORT) [$clock getName]]
foreach pair [lsort [array names count]] {
  lassign $pair source net
  if {$source eq $::env(CLOCK_PORT)} continue
  if {![dict exists $main $source] || $count($pair) > $count([list $source [dict get $main $source]])} {
    dict set main $source $net
  }
}

set scan_constant [[[lindex $gates 0] findITerm SE] getNet]
set old_outputs [lmap gate $gates { [$gate findITerm GCLK] getNet }]
foreach gate $gates {
  odb::dbInst_destroy $gate
}

proc make_gate {name cell net} {
  global block db clock scan_constant
  set gate [odb::dbInst_create $block [$db findMaster $cell] $name]
  [$gate findITerm CLK] connect $clock
  [$gate findITerm ENA] connect [$block findNet $net]
  [$gate findITerm SE] connect $scan_constant
  set output [odb::dbNet_create $block "${name}_gclk"]
  [$gate findITerm GCLK] connect $output
  return $output
}

set output [dict create $::env(CLOCK_PORT) $clock]
dict for {gate net} $main {
  if {$gate ne $::env(CLOCK_PORT)} { dict set output $gate [make_gate $gate [dict get $gate_cell $gate] $net] }
}

set moved 0
set new_gates {}
dict for {key net} $enable {
  lassign $key name pin
  set source [dict get $layout_source $key]
  if {$net ne [dict get $main $source]} {
    incr moved
    lassign [dict get $layout_place $name] x y
    set best ""
    dict for {gate gate_net} $main {
      if {$gate_net ne $net} continue
      if {$gate eq $::env(CLOCK_PORT)} { set best $gate; break }
      lassign [dict get $gate_place $gate] gate_x gate_y
      set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $gate
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      set best "clockgate_eco_[llength $new_gates]"
      lappend new_gates $best
      dict set main $best $net
      dict set output $best [make_gate $best ICGx1_ASAP7_75t_R $net]
    }
    set source $best
  }
  set term [[$block findInst $name] findITerm $pin]
  $term disconnect
  $term connect [dict get $output $source]
}
foreach net $old_outputs {
  if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}
utl::info FLW 980 "Clock gates of the layout: [expr {[dict size $main] - 1 - [llength $new_gates]}], $moved clock pins moved to another source, [llength $new_gates] new gates."

# scan
set chains [read_lines $::env(CHAIN_FILE)]

proc output_net {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 981 "Flop $name of the chains is not in the patched netlist." }
  set term [$inst findITerm QN]
  if {[$term getNet] eq "NULL"} { $term connect [odb::dbNet_create [ord::get_db_block] "${name}_scan_out"] }
  return [$term getNet]
}

# Chain outputs take the place of the constant that the RTL drives, through the port's buffer
# where synthesis put one, as at stitching.
foreach chain $chains {
  set port [$block findBTerm [lindex $chain end]]
  set last [output_net [lindex $chain end-2]]
  set buffer NULL
  foreach term [[$port getNet] getITerms] {
    if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
      set buffer [[$term getInst] findITerm A]
    }
  }
  if {$buffer ne "NULL"} {
    $buffer disconnect
    $buffer connect $last
  } else {
    $port disconnect
    $port connect $last
  }
}

source $here/scan_insert.tcl

set resized 0
foreach chain $chains {
  set previous [[$block findBTerm [lindex $chain 0]] getNet]
  foreach {name cell} [lrange $chain 1 end-1] {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne $cell} {
      $inst swapMaster [$db findMaster $cell]
      incr resized
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net $name]
  }
}
utl::info FLW 983 "[llength $chains] scan chains as in the layout, $resized flops take the layout's size."

write_verilog $::env(ECO_LAYOUT_NETLIST)
