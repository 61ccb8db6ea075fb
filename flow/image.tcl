# Layout picture

# IMAGE_DEF names the DEF to draw and IMAGE_FILE the PNG to write.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(IMAGE_DEF)

# Cells and macros over the supply straps, which would hide them
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
puts "Picture of $::env(IMAGE_DEF) in $::env(IMAGE_FILE)"
