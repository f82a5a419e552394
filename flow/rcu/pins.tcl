set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set bank [[ord::get_db] findMaster rcu_bank]
set bank_width [ord::dbu_to_microns [$bank getWidth]]
set bank_height [ord::dbu_to_microns [$bank getHeight]]

# west and east pins stay within the spine, north and south pins within the channels
set edge_margin 1.0
set spine_bottom [expr { $bank_height + $edge_margin }]
set spine_top [expr { $die_height - $bank_height - $edge_margin }]
set channel_left [expr { $bank_width + $edge_margin }]
set channel_right [expr { $die_width - $bank_width - $edge_margin }]

proc port_names { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [regexp $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return $names
}

set west [port_names {^(req[01]_|probe_|clk$|rst_n$)}]
set east [port_names {^drain_}]
set north [port_names {^(s_axi_|aclk$|arst_n$)}]
set south [port_names {^scan_}]

set_io_pin_constraint -pin_names $west -region "left:$spine_bottom-$spine_top"
set_io_pin_constraint -pin_names $east -region "right:$spine_bottom-$spine_top"
set_io_pin_constraint -pin_names $north -region "top:$channel_left-$channel_right"
set_io_pin_constraint -pin_names $south -region "bottom:$channel_left-$channel_right"

puts "rcu pins: [llength $west] west, [llength $east] east, [llength $north] north, [llength $south] south"
