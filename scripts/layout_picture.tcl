set design $::env(DESIGN_FILE)
set image  $::env(IMAGE_FILE)
read_db $design

# The image is drawn without a display
set ::env(QT_QPA_PLATFORM) offscreen

# Supply rails and straps would hide the cells, so metal is left out.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}

save_image {*}$options -width $::env(IMAGE_WIDTH) $image
puts "layout picture: $image"
