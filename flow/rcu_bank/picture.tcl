set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF_FILE)

# The congestion map comes from a global route of this tool with the flow's layers, so it shows
# where routing crowds rather than the flow's own figures.
set congestion [info exists ::env(CONGESTION_FILE)]
if {$congestion} {
  set_global_routing_layer_adjustment M2-M6 0.25
  set_routing_layers -signal M2-M6 -clock M4-M6
  global_route -allow_congestion
}

proc bank_pictures {congestion} {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -resolution 0.05 $::env(IMAGE_FILE)
  if {$congestion} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    save_image -resolution 0.05 $::env(CONGESTION_FILE)
  }
}

gui::show "bank_pictures $congestion" false
