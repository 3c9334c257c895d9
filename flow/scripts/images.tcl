# ============================================================================
# images.tcl : pictures of the floorplan, placement and congestion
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

# ----------------------------------------------------------------------------
# Routing congestion
# ----------------------------------------------------------------------------
# The heat map needs a global route in this session. A few rounds of
# rip-up show where demand meets capacity; the top's full route had not
# ended after twenty minutes.
set_routing_layers -signal $::env(LAYERS)
global_route -allow_congestion -congestion_iterations 5
gui::set_heatmap Routing ShowLegend 1
save_image -resolution 0.1 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {{Heat Maps/Routing Congestion} true} \
  $build/images/congestion.png
