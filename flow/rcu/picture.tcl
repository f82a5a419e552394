foreach lef $::env(RCU_PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(RCU_PICTURE_DEF)

# The congestion map comes from this tool's own global route with the flow's layer adjustment,
# so it shows where the spine crowds, not the exact figures of the flow.
set congestion [info exists ::env(RCU_CONGESTION_PNG)]
if { $congestion } {
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -signal M2-M7
  global_route -allow_congestion
}

proc rcu_pictures { congestion } {
  set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
  set resolution [expr { $height / 900.0 }]
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Blockages/Placement" visible true
  save_image -resolution $resolution $::env(RCU_PICTURE_PNG)

  if { $congestion } {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Instances/names" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing Direction Horizontal
    gui::set_heatmap Routing ShowLegend 1
    save_image -resolution $resolution $::env(RCU_CONGESTION_PNG)
  }
}

gui::show "rcu_pictures $congestion" false
