# Layout picture

# Show cells, macros, pins and regions without the power grid and wires, or the congestion map
proc draw_layout {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {[info exists ::env(IMAGE_HEATMAP)] && $::env(IMAGE_HEATMAP) ne ""} {
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Heat Maps/$::env(IMAGE_HEATMAP)" visible true
    gui::set_heatmap Routing ShowLegend 1
  }
  save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
}

# Read the kit, the macros and the layout
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Route globally for the congestion map
if {[info exists ::env(IMAGE_HEATMAP)] && $::env(IMAGE_HEATMAP) ne ""} {
  set_thread_count 4
  source $::env(IMAGE_ROUTING_SETTINGS)
  global_route -allow_congestion
}

gui::show draw_layout false
puts "picture written: $::env(IMAGE_FILE)"
