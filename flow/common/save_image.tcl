# ============================================================================
# save_image.tcl : picture of a layout from its DEF
# ============================================================================

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply straps cover the cells at this scale.
if {[info exists ::env(IMAGE_WIDTH)]} {
  set scale [list -width $::env(IMAGE_WIDTH)]
} else {
  set scale [list -resolution 0.4]
}
save_image {*}$scale \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
