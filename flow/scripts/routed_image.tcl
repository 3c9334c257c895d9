# ============================================================================
# routed_image.tcl : picture of the routed layout
# ============================================================================

set build $::env(BUILD_DIR)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $build/final.def

file mkdir $build/images
save_image -width 300 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/images/routed.png
