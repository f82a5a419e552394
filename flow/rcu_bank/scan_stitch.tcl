# Eight chains by location. The scan flops are cut into eight strips of equal count from west to
# east, chain k in strip k. Each chain runs up the west half of its strip and down the east half,
# in bands of eight rows, so that it starts and ends near the bottom edge.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8
set band [expr {8 * 0.27 * $dbu}]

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

# a port buffer placed beside the pin, for a scan port that the flow left without one
proc port_buffer {port name input output} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  [$cell findITerm A] connect $input
  [$cell findITerm Y] connect $output
  set box [[lindex [$port getBPins] 0] getBBox]
  $cell setLocation [$box xMin] [expr {int([$box yMax] + 4 * 0.27 * $dbu)}]
  $cell setPlacementStatus PLACED
  return $cell
}

proc remove_if_unloaded {inst} {
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} return
  }
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list {*}[centre $inst] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]

for {set k 0} {$k < $chains} {incr k} {
  set strip [lrange $flops [expr {$k * $per_chain}] [expr {($k + 1) * $per_chain - 1}]]
  set half [expr {[llength $strip] / 2}]

  # up the west half, down the east half
  set order {}
  foreach side {west east} part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] {
    set keyed {}
    foreach flop $part {
      lassign $flop x y inst
      set row [expr {int($y / $band)}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    if {$side eq "east"} { set keyed [lreverse $keyed] }
    lappend order {*}[lmap entry $keyed { lindex $entry 2 }]
  }

  # chain input
  set port [$block findBTerm "scan_in\[$k\]"]
  set net [$port getNet]
  set loads [lmap term [$net getITerms] { $term getInst }]
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    set previous [[[lindex $loads 0] findITerm Y] getNet]
  } else {
    set previous [odb::dbNet_create $block "scan_chain_${k}_head"]
    port_buffer $port "scan_in_buffer_$k" $net $previous
  }

  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set out [$inst findITerm QN]
    if {[$out getNet] eq "NULL"} { $out connect [odb::dbNet_create $block "[$inst getName]_scan_out"] }
    set previous [$out getNet]
  }

  # chain output, in place of the constant that the RTL drives
  set port [$block findBTerm "scan_out\[$k\]"]
  set net [$port getNet]

  # Synthesis joins the tied-low outputs on one net, so each port first gets a net of its own.
  # The last port to leave that net leaves it too, since the net carries another port's name.
  if {[llength [$net getBTerms]] > 1 || [$net getName] ne [$port getName]} {
    set shared $net
    $port disconnect
    set net [odb::dbNet_create $block "scan_chain_${k}_tail"]
    $port connect $net
    if {![llength [$shared getBTerms]] && [driver $shared] ne "NULL"} {
      remove_if_unloaded [[driver $shared] getInst]
    }
  }

  set source [driver $net]
  if {$source eq "NULL"} {
    port_buffer $port "scan_out_buffer_$k" $previous $net
    utl::info FLW 905 "Scan chain $k: [llength $order] flops."
    continue
  }
  set cell [$source getInst]
  if {[string match BUF* [[$cell getMaster] getName]]} {
    set input [$cell findITerm A]
    set constant [[driver [$input getNet]] getInst]
    $input disconnect
    $input connect $previous
    remove_if_unloaded $constant
  } else {
    $source disconnect
    remove_if_unloaded $cell
    port_buffer $port "scan_out_buffer_$k" $previous $net
  }
  utl::info FLW 905 "Scan chain $k: [llength $order] flops."
}
