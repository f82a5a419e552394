# Cell area of the placed bank by unit and cell kind. Synthesis flattens the bank, so a register
# counts with its unit by name and a gate with the first unit, in the order below, whose registers,
# SRAM pins or output ports it feeds.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set order {"adder lanes" u_pipe.lanes* "pipeline" u_pipe.* "tag unit" u_tags.* "input queue" u_queue.* "bank" *}
array set owner {}
array set inputs {}
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  foreach {unit pattern} $order {
    if {[string match $pattern $name]} {
      set owner($name) $unit
      lappend inputs($unit) {*}[get_pins -of_objects $register -filter "direction == input"]
      break
    }
  }
}
lappend inputs(pipeline) {*}[get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64" *] -filter "direction == input"]

set units {}
foreach {unit pattern} $order {
  lappend units $unit $inputs($unit)
}
lappend units "output ports" [all_outputs]

foreach {unit pins} $units {
  foreach cell [get_fanin -to $pins -flat -only_cells] {
    set name [get_full_name $cell]
    if {![info exists owner($name)]} { set owner($name) $unit }
  }
}

array set area {}
foreach cell [get_cells *] {
  set master [get_lib_cells -of_objects $cell]
  if {$master eq ""} continue
  set kind [get_name $master]
  if {[regexp {^(TAP|FILL|DECAP|fake)} $kind]} continue
  regexp {^([A-Z]+[0-9]*[A-Z]*)} $kind -> kind
  set name [get_full_name $cell]
  set unit [expr {[info exists owner($name)] ? $owner($name) : [string match spare_* $name] ? "spare cells" : "none"}]
  if {![info exists area($unit,$kind)]} { set area($unit,$kind) 0.0 }
  set area($unit,$kind) [expr {$area($unit,$kind) + [get_property $master area]}]
}

foreach key [lsort [array names area]] {
  lassign [split $key ,] unit kind
  puts [format "area\t%s\t%s\t%.3f" $unit $kind $area($key)]
}
