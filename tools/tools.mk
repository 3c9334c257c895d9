# ============================================================================
# tools.mk : tools of the flow and their options
# ============================================================================

THREADS        := 4
ROUTE_THREADS  := 8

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
PNR_ROUTE_FLAGS := -no_init -no_splash -exit -threads $(ROUTE_THREADS)

# The tree builder copies clock gates down to the register clusters, so that
# their enables see the leaves' latency and not the branch point's
CTS_ARGS       := -clone_clock_gates

# Settings of laypnr's own for a level's placement and repair
l1d_partition_PNR_SETTINGS := tools/l1d_partition_place.tcl
lorgues_l1d_PNR_SETTINGS   := tools/lorgues_l1d_place.tcl

# Settings of laypnr's own for a level's stages behind placement
lorgues_l1d_PNR_POST_PLACE_SETTINGS := tools/lorgues_l1d_post_place.tcl

# Settings of laypnr's own for the stages behind placement, and its repair
# of the routed design
PNR_STAGE_SETTINGS := tools/stage_settings.tcl
PNR_ROUTE_REPAIR   := tools/route_repair.tcl
lorgues_l1d_PNR_ROUTE_REPAIR := tools/lorgues_l1d_route_repair.tcl

# laypnr's own report of crowded places after the trial global route
PNR_ROUTE_TRIAL    := tools/route_trial_check.tcl

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
VIEWER         := openroad
VIEWER_FLAGS   := -no_init -no_splash -exit -threads $(THREADS)
VIEWER_ENV     := QT_QPA_PLATFORM=offscreen

# ----------------------------------------------------------------------------
# Layout stream
# ----------------------------------------------------------------------------
# Python with the klayout module
GDS_MERGE      := $(or $(PYTHON_EXE),/opt/eda/bin/python3)

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
# $(call run_pnr,SCRIPT,LOG), run_pnr_route for detailed routing alone, and
# $(call run_viewer,SCRIPT,LOG)
run_synth      = $(SYNTH) $(SYNTH_SCRIPT)
run_pnr        = $(PNR) $(PNR_FLAGS) -log $(2) $(1)
run_pnr_route  = $(PNR) $(PNR_ROUTE_FLAGS) -log $(2) $(1)
run_viewer     = $(VIEWER_ENV) $(VIEWER) $(VIEWER_FLAGS) -log $(2) $(1)

export THREADS ROUTE_THREADS SYNTH_EFFORT SYNTH_SDC_DIR
