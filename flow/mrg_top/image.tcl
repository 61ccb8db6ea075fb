# Layout picture of the top

# IMAGE_DEF is the DEF to draw, IMAGE_FILE the PNG to write and SLICE_LEF
# the slice's abstract.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(IMAGE_DEF)

# Slices, pins and blockages, and the standard cells as a density map,
# since at the scale of the die each cell is smaller than a pixel. The views
# only draw inside a GUI session, which gui::show opens and closes.
set ::image_width 600
if {[info exists ::env(IMAGE_WIDTH)]} {
  set ::image_width $::env(IMAGE_WIDTH)
}
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -width $::image_width $::env(IMAGE_FILE)
}
gui::show $view false
puts "Picture of $::env(IMAGE_DEF) in $::env(IMAGE_FILE)"
