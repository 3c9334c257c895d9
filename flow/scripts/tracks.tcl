# ============================================================================
# tracks.tcl : routing tracks, M6 moved for mirrored partitions
# ============================================================================

# M6 runs at offset 0.020 um, not the platform's 0.016, so that a partition
# flipped in y keeps its M4 and its M6 pins on the tracks of the top
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.020 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
