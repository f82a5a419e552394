# Every flip-flop becomes its scan twin of the same edge, drive and threshold (DFFHQNxN to
# SDFHxN). The masters differ in pins, so the cell is made anew under its own name.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> edge drive vt]} {
    lappend flops [list $inst [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]]
  }
}

foreach pair $flops {
  lassign $pair inst twin
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_en
}
utl::info FLW 910 "Scan flops: [llength $flops]."

# clock gates open in shift
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set term [$inst findITerm SE]
    $term disconnect
    $term connect $scan_en
    incr gates
  }
}
utl::info FLW 911 "Clock gates on scan_en: $gates."

# tie cells that lost their last load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net NULL
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { set net [$term getNet] }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}

set leftover [lsearch -all -inline [lmap inst [$block getInsts] { [$inst getMaster] getName }] DFF*]
if {[llength $leftover]} {
  utl::error FLW 912 "[llength $leftover] flip-flops have no scan twin, such as [lindex $leftover 0]."
}
