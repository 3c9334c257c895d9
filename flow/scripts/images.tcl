# ============================================================================
# images.tcl : pictures of the floorplan and the placement
# ============================================================================

set build $::env(BUILD_DIR)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $build/placed.def

file mkdir $build/images
save_image -resolution 0.1 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/images/placed.png
save_image -resolution 0.1 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/StdCells/* false} \
  $build/images/floorplan.png
