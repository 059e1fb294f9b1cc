# DESIGN
foreach file $::env(FLOW_LEFS) { read_lef $file }
set stage 6_detail_place
set picture $::env(FLOW_DIR)/placed.png
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
  set picture $::env(FLOW_DIR)/$stage.png
}
read_def $::env(FLOW_DIR)/$stage.def

# IMAGE
# The supply grid would cover the cells, so it is left out of the picture.
save_image -resolution 0.2 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M5 false} -display_option {Layers/M6 false} -display_option {Layers/M7 false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    $picture
