# ============================================================================
# load.tcl : libraries, parasitics and checkpoints shared by the stages
# ============================================================================

set design    $::env(DESIGN)
set build     $::env(BUILD_DIR)
file mkdir $build/reports

foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}

# Reads the design: the netlist at the first stage, else a checkpoint
proc load_design {{stage ""}} {
  global design build
  if {$stage eq ""} {
    foreach lef $::env(LEF_FILES) {
      read_lef $lef
    }
    read_verilog $build/synth.v
    link_design $design
  } else {
    read_db $build/$stage.odb
  }
  source $::env(RC_SCRIPT)
}

proc save_stage {stage} {
  global build
  write_db  $build/$stage.odb
  write_def $build/$stage.def
}
