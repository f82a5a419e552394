foreach lef $::env(RCU_PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(RCU_PICTURE_DEF)

# the placed cells without their wires, with every spare group marked, and the gates that a
# metal change used in a second colour
proc spare_picture {} {
  set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Rulers" visible true
  select -type Inst -name spare_* -highlight 0
  foreach name $::env(RCU_PICTURE_USED) {
    select -type Inst -name $name -highlight 1
  }
  # places to mark, such as the gcell edges that the global route left over capacity
  if { [info exists ::env(RCU_PICTURE_MARKS)] } {
    set marks [open $::env(RCU_PICTURE_MARKS)]
    set index 0
    while { [gets $marks line] >= 0 } {
      lassign $line x y
      gui::add_ruler [expr { $x - 2 }] $y [expr { $x + 2 }] $y "" mark_h_$index
      gui::add_ruler $x [expr { $y - 2 }] $x [expr { $y + 2 }] "" mark_v_$index
      incr index
    }
    close $marks
  }
  save_image -resolution [expr { $height / 900.0 }] $::env(RCU_PICTURE_PNG)
}

gui::show spare_picture false
