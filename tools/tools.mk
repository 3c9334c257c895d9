# ============================================================================
# tools.mk : tools of the flow and their options
# ============================================================================

THREADS        := 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH          := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_EFFORT   := medium
SYNTH_SDC_DIR  := /opt/signoff

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
PNR            := laypnr
PNR_FLAGS      := -no_init -no_splash -exit -threads $(THREADS)

# Settings of laypnr's own for a level's placement and repair
l1d_partition_PNR_SETTINGS := tools/l1d_partition_place.tcl
lorgues_l1d_PNR_SETTINGS   := tools/lorgues_l1d_place.tcl

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
VIEWER         := openroad
VIEWER_FLAGS   := -no_init -no_splash -exit -threads $(THREADS)
VIEWER_ENV     := QT_QPA_PLATFORM=offscreen

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
# $(call run_pnr,SCRIPT,LOG) and $(call run_viewer,SCRIPT,LOG)
run_synth      = $(SYNTH) $(SYNTH_SCRIPT)
run_pnr        = $(PNR) $(PNR_FLAGS) -log $(2) $(1)
run_viewer     = $(VIEWER_ENV) $(VIEWER) $(VIEWER_FLAGS) -log $(2) $(1)

export THREADS SYNTH_EFFORT SYNTH_SDC_DIR
