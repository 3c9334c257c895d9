# ============================================================================
# load.tcl : libraries, parasitics and checkpoints shared by the stages
# ============================================================================

set design    $::env(DESIGN)
set build     $::env(BUILD_DIR)
file mkdir $build/reports

# The slow corner alone, or each corner of TIMING_CORNERS with the cell
# libraries of LIB_FILES_<CORNER> and the macros of MACRO_LIB_FILES_<CORNER>.
# The SRAMs have one view for every corner, a hardened block one a corner.
set corners {}
if {[info exists ::env(TIMING_CORNERS)]} {
  set corners $::env(TIMING_CORNERS)
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    set macros $::env(MACRO_LIB_FILES)
    if {[info exists ::env(MACRO_LIB_FILES_[string toupper $corner])]} {
      set macros $::env(MACRO_LIB_FILES_[string toupper $corner])
    }
    foreach lib [concat $::env(LIB_FILES_[string toupper $corner]) $macros] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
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
