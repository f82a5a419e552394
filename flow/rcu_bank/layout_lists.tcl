# Scan chains and clock tree of a routed layout, as lists for the functional ECO.
# Chains: a line for each, its scan input port, its flops from that port on (name and cell), its
# scan output port. Clock tree: a line for each input pin behind the clock port or a clock gate,
# past the tree's buffers, with that source and its place, and a line for each buffer and gate
# with its cell and place.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}

proc repeater {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

proc input_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} { return [$term getNet] }
  }
}

# the flop or port that drives a net, past buffers and inverters, with the count of inverters
proc source_of {net} {
  set inverted 0
  while {1} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} { return [list port [$port getName] $inverted] }
    }
    set term [driver $net]
    if {$term eq "NULL"} { utl::error FLW 970 "Net [$net getName] of a scan chain has no driver." }
    set inst [$term getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} { return [list flop [$inst getName] $inverted] }
    if {![repeater $inst]} {
      utl::error FLW 971 "Scan chain passes through [$inst getName] ([[$inst getMaster] getName])."
    }
    if {[string match INV* [[$inst getMaster] getName]]} { incr inverted }
    set net [input_net $inst]
  }
}

# scan chains, from each flop's predecessor
set next {}
set flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  incr flops
  lassign [source_of [[$inst findITerm SI] getNet]] kind name inverted
  if {$inverted % 2} { utl::error FLW 972 "Scan input of [$inst getName] is inverted on its way." }
  if {[dict exists $next $name]} { utl::error FLW 973 "$name feeds two scan inputs." }
  dict set next $name [$inst getName]
}

set file [open $::env(CHAIN_FILE) w]
set listed 0
foreach port [$block getBTerms] {
  if {![string match scan_out* [$port getName]]} continue
  lassign [source_of [$port getNet]] kind name inverted
  if {$kind ne "flop" || $inverted % 2} { utl::error FLW 974 "[$port getName] is not driven by a flop." }
  set order {}
  while {$kind eq "flop"} {
    set order [linsert $order 0 $name [[[$block findInst $name] getMaster] getName]]
    lassign [source_of [[[$block findInst $name] findITerm SI] getNet]] kind name inverted
  }
  puts $file [list $name {*}$order [$port getName]]
  incr listed [expr {[llength $order] / 2}]
}
close $file
if {$listed != $flops} { utl::error FLW 975 "Chains hold $listed of $flops scan flops." }

# clock sinks, from the port and from each gate down through the tree
proc sinks {net source file} {
  set count 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[repeater $inst]} {
        lassign [$inst getLocation] x y
        puts $file [list buffer [$inst getName] [[$inst getMaster] getName] $x $y]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
        continue
      }
      lassign [$inst getLocation] x y
      puts $file [list sink [$inst getName] [[$term getMTerm] getName] $source $x $y]
      incr count
    }
  }
  return $count
}

set file [open $::env(CLOCK_FILE) w]
set count [sinks [[$block findBTerm $::env(CLOCK_PORT)] getNet] $::env(CLOCK_PORT) $file]
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  puts $file [list gate [$inst getName] [[$inst getMaster] getName] $x $y]
  incr count [sinks [[$inst findITerm GCLK] getNet] [$inst getName] $file]
  incr gates
}
close $file
utl::info FLW 976 "Layout lists: $flops scan flops in [llength [dict keys $next]] links, $gates clock gates, $count clock sinks."
