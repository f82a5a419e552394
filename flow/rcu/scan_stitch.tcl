# Chains by location. The clk flops are cut into eight strips of equal count from west to east,
# chain k in strip k, each run in bands of eight rows from the south edge of the spine to the
# north one, where u_bank0 takes the chain on. The aclk flops form chain 8 on their own.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [expr {round(0.27 * $dbu)}]
set band [expr {8 * $row}]
set chains 8

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# the clock port behind a register, through clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    if {$source eq "NULL"} break
    set cell [$source getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_buffer $cell]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# a buffer for a scan port that has none, on the spine edge nearest to the pin, because the
# channels that carry the scan pins have no rows
proc port_buffer {port name input output} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  [$cell findITerm A] connect $input
  [$cell findITerm Y] connect $output
  set box [[lindex [$port getBPins] 0] getBBox]
  set spine_bottom [[[$block findInst u_bank2] getBBox] yMax]
  $cell setLocation [$box xMin] [expr {$spine_bottom + round(0.27 * [$block getDbUnitsPerMicron])}]
  $cell setPlacementStatus PLACED
  return $cell
}

# constants and buffers left without loads, back to the tie cell
proc remove_unloaded {inst} {
  while {$inst ne "NULL"} {
    set input NULL
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        set net [$term getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} return
      } elseif {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set input [$term getNet]
      }
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    set inst NULL
    if {$input ne "NULL"} {
      set source [driver $input]
      if {$source ne "NULL"} { set inst [$source getInst] }
    }
  }
}

# the net after the input buffer of a scan input, made if the flow left none
proc chain_head {k} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$k\]"]
  set net [$port getNet]
  set loads [lmap term [$net getITerms] { $term getInst }]
  if {[llength $loads] == 1 && [is_buffer [lindex $loads 0]]} {
    return [[[lindex $loads 0] findITerm Y] getNet]
  }
  set head [odb::dbNet_create $block "scan_chain_${k}_head"]
  port_buffer $port "scan_in_buffer_$k" $net $head
  return $head
}

# drive a scan output from a net, in place of the constant that the RTL ties it to
proc chain_tail {k from} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$k\]"]
  set net [$port getNet]

  # synthesis joins tied-low outputs on one net, so each port first gets a net of its own
  if {[llength [$net getBTerms]] > 1} {
    $port disconnect
    set net [odb::dbNet_create $block "scan_chain_${k}_tail"]
    $port connect $net
  }

  set source [driver $net]
  if {$source ne "NULL" && [is_buffer [$source getInst]]} {
    set input [[$source getInst] findITerm A]
    set constant [driver [$input getNet]]
    $input disconnect
    $input connect $from
    if {$constant ne "NULL"} { remove_unloaded [$constant getInst] }
    return
  }
  if {$source ne "NULL"} {
    set cell [$source getInst]
    $source disconnect
    remove_unloaded $cell
  }
  port_buffer $port "scan_out_buffer_$k" $from $net
}

# the input port behind a net, through buffers, or "" if there is none
proc source_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set source [driver $net]
    if {$source eq "NULL" || ![is_buffer [$source getInst]]} break
    set net [[[$source getInst] findITerm A] getNet]
  }
  return ""
}

# The RTL passes scan_in[k] to u_bank0 through a two-input gate with scan_en. Returns the gate's
# input that scan_in[k] reaches, where the chain's last top flop takes the port's place.
proc bank_gate_input {bank_input k} {
  set source [driver [$bank_input getNet]]
  while {$source ne "NULL" && [is_buffer [$source getInst]]} {
    set source [driver [[[$source getInst] findITerm A] getNet]]
  }
  if {$source eq "NULL"} {
    utl::error FLW 918 "u_bank0/scan_in\[$k\] is driven by no gate."
  }
  set gate [$source getInst]
  set chain {}
  set enable {}
  set others {}
  foreach term [$gate getITerms] {
    if {![$term isInputSignal]} continue
    set port [source_port [$term getNet]]
    if {$port eq "scan_in\[$k\]"} {
      lappend chain $term
    } elseif {$port eq "scan_en"} {
      lappend enable $term
    } else {
      lappend others $term
    }
  }
  if {[llength $chain] != 1 || [llength $enable] != 1 || [llength $others] != 0} {
    utl::error FLW 919 "u_bank0/scan_in\[$k\] comes from [$gate getName] ([[$gate getMaster] getName]), not from a gate of scan_in\[$k\] and scan_en."
  }
  return [lindex $chain 0]
}

# connect flops in order from a net and return the net after the last one
proc thread {order previous} {
  set block [ord::get_db_block]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set out [$inst findITerm QN]
    if {[$out getNet] eq "NULL"} { $out connect [odb::dbNet_create $block "[$inst getName]_scan_out"] }
    set previous [$out getNet]
  }
  return $previous
}

# scan flops by clock
set core {}
set register_port {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [clock_port $inst]
  if {$clock eq "clk"} {
    lappend core [list {*}[centre $inst] $inst]
  } elseif {$clock eq "aclk"} {
    lappend register_port [list {*}[centre $inst] $inst]
  } else {
    utl::error FLW 915 "[$inst getName] is clocked by neither clk nor aclk."
  }
}

# chains 0 to 7: top flops, then the scan_en gate before u_bank0, then u_bank0 to u_bank3,
# whose joints the RTL already makes
set core [lsort -integer -index 0 $core]
set per_chain [expr {int(ceil([llength $core] / double($chains)))}]
set first_bank [$block findInst u_bank0]
set last_bank [$block findInst u_bank3]

for {set k 0} {$k < $chains} {incr k} {
  set strip [lrange $core [expr {$k * $per_chain}] [expr {($k + 1) * $per_chain - 1}]]
  set keyed {}
  foreach flop $strip {
    lassign $flop x y inst
    set level [expr {$y / $band}]
    lappend keyed [list $level [expr {$level % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set order [lmap entry $keyed { lindex $entry 2 }]

  set head [chain_head $k]
  set gate_input [bank_gate_input [$first_bank findITerm "scan_in\[$k\]"] $k]
  $gate_input disconnect
  set last [thread $order $head]
  $gate_input connect $last

  set bank_output [$last_bank findITerm "scan_out\[$k\]"]
  set tail [$bank_output getNet]
  if {$tail eq "NULL"} {
    set tail [odb::dbNet_create $block "scan_chain_${k}_bank_out"]
    $bank_output connect $tail
  }
  chain_tail $k $tail
  utl::info FLW 916 "Scan chain $k: [llength $order] top flops, then u_bank0 to u_bank3."
}

# chain 8: the aclk flops, nearest first from the scan input
set head [chain_head 8]
set box [[lindex [[$block findBTerm "scan_in\[8\]"] getBPins] 0] getBBox]
set here [list [$box xCenter] [$box yCenter]]
set order {}
while {[llength $register_port]} {
  set best 0
  set best_distance inf
  set index 0
  foreach flop $register_port {
    lassign $flop x y
    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set flop [lindex $register_port $best]
  lappend order [lindex $flop 2]
  set here [lrange $flop 0 1]
  set register_port [lreplace $register_port $best $best]
}
chain_tail 8 [thread $order $head]
utl::info FLW 917 "Scan chain 8: [llength $order] aclk flops."
