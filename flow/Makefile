# ============================================================================
# Makefile : layout flow of the partition and the top, stage by stage
# ============================================================================
# Run from the repository root: make -f flow/Makefile l1d_partition-place

FLOW_HOME      ?= /opt/orfs/flow

include tools/tools.mk
include tools/equiv.mk
include flow/platform.mk
include flow/l1d_partition.mk
include flow/lorgues_l1d.mk
include eco/b0.mk

DESIGNS        := l1d_partition lorgues_l1d
CORNERS        := ss ff tt
SCRIPTS        := flow/scripts

.DELETE_ON_ERROR:
.PHONY: $(foreach d,$(DESIGNS),$(addprefix $(d)-,synth floorplan scan grid place report route-trial views images \
                                              cts groute route final gds checks equiv))

# ----------------------------------------------------------------------------
# Clock tree and repair margins, unless a level sets its own
# ----------------------------------------------------------------------------
# Times in ps. The skew bound keeps the port registers near the mean arrival
# that the port budgets count from.
CTS_MAX_SKEW   := 30
SETUP_MARGIN   := 0
HOLD_MARGIN    := 10
# Hold in ps below which a round of threshold swaps is undone
VT_HOLD_FLOOR  := 5

# ----------------------------------------------------------------------------
# Stages of one design
# ----------------------------------------------------------------------------
# Each stage reads the database of the one before and writes its own .odb and
# .def, so make restarts from the first stage whose inputs changed.
define STAGES
$(1)_DIR       := build/$(1)
$(1)_SDC       := constraints/$(1).func.sdc
$(1)_SHIFT_SDC := constraints/$(1).shift.sdc
$(1)_FLOW_SDC  := build/$(1)/flow.sdc
$(1)_STD_LIBS  := $$(call kit_libs,SS)
$(1)_LIBS       = $$(foreach m,$$($(1)_MACROS),$$(call SRAM_LIB,$$(m))) $$($(1)_BLOCK_LIBS)
$(1)_LEFS       = $(TECH_LEF) $(CELL_LEFS) $$(foreach m,$$($(1)_MACROS),$$(call SRAM_LEF,$$(m))) $$($(1)_BLOCK_LEFS)

$(1)_ENV        = DESIGN=$(1) BUILD_DIR=$$($(1)_DIR) \
                  LIB_FILES="$$($(1)_STD_LIBS)" MACRO_LIB_FILES="$$($(1)_LIBS)" \
                  LEF_FILES="$$($(1)_LEFS)" SDC_FILE=$$($(1)_SDC) DONT_USE="$(DONT_USE)" \
                  TAP_CELL=$(TAP_CELL) DIODE_CELL="$(DIODE_CELL)" FILL_CELLS="$(FILL_CELLS)" RC_SCRIPT=$(RC_SCRIPT) \
                  LAYERS=$$($(1)_LAYERS) HEIGHT=$$($(1)_HEIGHT) WIDTH=$$($(1)_WIDTH) UTIL=$$($(1)_UTIL) \
                  GROWTH=$$($(1)_GROWTH) FLOORPLAN_SCRIPT=$$($(1)_FLOORPLAN) \
                  GRID_SCRIPT=$$($(1)_GRID) PLACE_SCRIPT=$$($(1)_PLACE) PLATFORM_DIR=$(PLATFORM_DIR) \
                  PNR_SETTINGS=$$($(1)_PNR_SETTINGS) PNR_POST_PLACE_SETTINGS=$$($(1)_PNR_POST_PLACE_SETTINGS) \
                  SPINE=$$($(1)_SPINE) CHANNEL=$$($(1)_CHANNEL) EDGE_STRIP=$$($(1)_EDGE_STRIP) \
                  SCAN_CHAINS="$$($(1)_SCAN_CHAINS)" RESET_INPUTS="$$($(1)_RESETS)" PLACE_DENSITY=$$($(1)_DENSITY) \
                  PLACE_ROUTABILITY=$$(or $$($(1)_ROUTABILITY),0) \
                  FLOW_SDC=$$($(1)_FLOW_SDC) SRAMS="$$($(1)_MACROS)" \
                  CTS_BUFFERS="$(CTS_BUFFERS)" CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) CLOCK_LAYER=$(CLOCK_LAYER) \
                  CLOCK_DELAY_CELLS="$(CLOCK_DELAY_CELLS)" BLOCK_LATENCY="$$($(1)_BLOCK_LATENCY)" \
                  SRAM_CLOCK_BUFFER=$$($(1)_SRAM_CLOCK_BUFFER) SRAM_CLOCK_CHOICES=$$(or $$($(1)_SRAM_CLOCK_CHOICES),1) ROOM_SCRIPT=$$($(1)_ROOM) PORT_BUFFER_REACH=$$($(1)_PORT_BUFFER_REACH) \
                  DELAYED_CLOCKS="$$($(1)_DELAYED_CLOCKS)" \
                  CTS_ARGS="$(CTS_ARGS)" PNR_STAGE_SETTINGS=$(PNR_STAGE_SETTINGS) PNR_ROUTE_REPAIR=$$(or $$($(1)_PNR_ROUTE_REPAIR),$(PNR_ROUTE_REPAIR)) PNR_ROUTE_TRIAL=$(PNR_ROUTE_TRIAL) \
                  CTS_MAX_SKEW=$$(or $$($(1)_MAX_SKEW),$(CTS_MAX_SKEW)) \
                  SETUP_MARGIN=$$(or $$($(1)_SETUP_MARGIN),$(SETUP_MARGIN)) \
                  HOLD_MARGIN=$$(or $$($(1)_HOLD_MARGIN),$(HOLD_MARGIN))

# Stages behind the tree repair at the slow and the fast corner together,
# each with its own view of a hardened block, and where a level names the
# B0 stepping's slow view of its block, at a third corner with that view
$(1)_SRAM_LIBS  = $$(foreach m,$$($(1)_MACROS),$$(call SRAM_LIB,$$(m)))
$(1)_CORNER_ENV = TIMING_CORNERS="ss ff$$(if $$($(1)_BLOCK_LIBS_B0), ssb0)" \
                  LIB_FILES_SS="$$(call kit_libs,SS)" LIB_FILES_FF="$$(call kit_libs,FF)" LIB_FILES_SSB0="$$(call kit_libs,SS)" \
                  MACRO_LIB_FILES_SS="$$($(1)_SRAM_LIBS) $$($(1)_BLOCK_LIBS)" \
                  MACRO_LIB_FILES_FF="$$($(1)_SRAM_LIBS) $$(or $$($(1)_BLOCK_LIBS_FF),$$($(1)_BLOCK_LIBS))" \
                  MACRO_LIB_FILES_SSB0="$$($(1)_SRAM_LIBS) $$($(1)_BLOCK_LIBS_B0)"

# The list of sources is a prerequisite too, rewritten only when it changes.
# Each make writes its own copy and renames it into place, since two makes
# started together read each other's half-written list as a change and
# synthesized again.
$$(shell mkdir -p $$($(1)_DIR) && echo "$$($(1)_RTL) $$($(1)_BLACKBOXES) $$($(1)_BLOCK_LIBS)" \
  > $$($(1)_DIR)/sources.$$$$$$$$ && (cmp -s $$($(1)_DIR)/sources.$$$$$$$$ $$($(1)_DIR)/sources.list \
  && rm -f $$($(1)_DIR)/sources.$$$$$$$$ || mv -f $$($(1)_DIR)/sources.$$$$$$$$ $$($(1)_DIR)/sources.list))

$$($(1)_DIR)/synth.v: $$($(1)_RTL) $$($(1)_DIR)/sources.list $$($(1)_SDC) $$($(1)_BLOCK_LIBS) $(SYNTH_SCRIPT)
	@mkdir -p $$(@D)/logs
	@echo "synthesis of $(1)"
	@$$($(1)_ENV) RTL_FILES="$$($(1)_RTL)" BLACKBOXES="$$($(1)_BLACKBOXES)" \
	  $$(run_synth) > $$(@D)/logs/synth.log 2>&1

$(1)_STRAPS    := $$(wildcard flow/$(1)/straps.tcl)

$$($(1)_DIR)/floorplan.odb: $$($(1)_DIR)/synth.v flow/$(1).mk $$($(1)_FLOORPLAN) $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/load.tcl \
                               $(SCRIPTS)/pins.tcl $(SCRIPTS)/macros.tcl $(SCRIPTS)/tracks.tcl $$($(1)_BLOCK_LEFS) \
                               $$($(1)_STRAPS)
	@echo "$$@"
	@$$($(1)_ENV) $$(call run_pnr,$(SCRIPTS)/floorplan.tcl,$$(@D)/logs/floorplan.log) > /dev/null

$$($(1)_DIR)/scan.odb: $$($(1)_DIR)/floorplan.odb $(SCRIPTS)/scan.tcl
	@echo "$$@"
	@$$($(1)_ENV) $$(call run_pnr,$(SCRIPTS)/scan.tcl,$$(@D)/logs/scan.log) > /dev/null

$$($(1)_DIR)/grid.odb: $$($(1)_DIR)/scan.odb $$($(1)_GRID) $(SCRIPTS)/grid.tcl $$($(1)_STRAPS)
	@echo "$$@"
	@$$($(1)_ENV) $$(call run_pnr,$(SCRIPTS)/grid.tcl,$$(@D)/logs/grid.log) > /dev/null

$$($(1)_DIR)/placed.odb: $$($(1)_DIR)/grid.odb $$($(1)_SDC) $(SCRIPTS)/place.tcl $(SCRIPTS)/stitch.tcl \
                          $$($(1)_PLACE) $$($(1)_PNR_SETTINGS) $$($(1)_ROOM) $$(if $$($(1)_ROOM),$(SCRIPTS)/arbiter_room.tcl) \
                          $$(if $$($(1)_PORT_BUFFER_REACH),$(SCRIPTS)/port_buffers.tcl)
	@echo "$$@"
	@$$($(1)_ENV) $$(call run_pnr,$(SCRIPTS)/place.tcl,$$(@D)/logs/place.log) > /dev/null

$$($(1)_DIR)/placed.def: $$($(1)_DIR)/placed.odb ;

$$($(1)_DIR)/placed.v: $$($(1)_DIR)/placed.odb $(SCRIPTS)/netlist.tcl
	@echo "$$@"
	@$$($(1)_ENV) $$(call run_pnr,$(SCRIPTS)/netlist.tcl,$$(@D)/logs/netlist.log) > /dev/null

$$($(1)_DIR)/reports/placed_summary.txt: $$($(1)_DIR)/placed.odb $(SCRIPTS)/report.tcl
	@echo "$$@"
	@$$($(1)_ENV) STAGE=placed $$(call run_pnr,$(SCRIPTS)/report.tcl,$$(@D)/../logs/report.log) > /dev/null

$$($(1)_DIR)/route_trial.odb: $$($(1)_DIR)/placed.odb $(SCRIPTS)/route_trial.tcl $(PNR_ROUTE_TRIAL)
	@echo "$$@"
	@$$($(1)_ENV) $$(call run_pnr,$(SCRIPTS)/route_trial.tcl,$$(@D)/logs/route_trial.log) > /dev/null

$$($(1)_DIR)/images/placed.png: $$($(1)_DIR)/placed.odb $(SCRIPTS)/images.tcl
	@mkdir -p $$(@D)
	@echo "$$@"
	@$$($(1)_ENV) $$(call run_viewer,$(SCRIPTS)/images.tcl,$$($(1)_DIR)/logs/images.log) > /dev/null

# The flow's constraints leave scan_en and test_mode free, so that hold
# repair sees the shift paths too. The sign-off modes hold them by case
# analysis.
$$($(1)_FLOW_SDC): $$($(1)_SDC)
	@mkdir -p $$(@D)
	sed -E '/set_case_analysis .*(scan_en|test_mode)/d' $$< > $$@

$$($(1)_DIR)/cts.odb: $$($(1)_DIR)/placed.odb $$($(1)_FLOW_SDC) $(SCRIPTS)/cts.tcl $(SCRIPTS)/clock_leaves.tcl \
                       $$($(1)_PNR_SETTINGS) $(PNR_STAGE_SETTINGS) $$($(1)_PNR_POST_PLACE_SETTINGS) \
                       $$(wordlist 2,2,$$($(1)_BLOCK_LATENCY)) \
                       $$(if $$($(1)_BLOCK_LATENCY),$(SCRIPTS)/block_clocks.tcl flow/platform.mk) \
                       $$(if $$($(1)_PORT_BUFFER_REACH),$(SCRIPTS)/port_buffers.tcl) $$($(1)_BLOCK_LIBS_B0)
	@echo "$$@"
	@$$($(1)_ENV) $$($(1)_CORNER_ENV) $$(call run_pnr,$(SCRIPTS)/cts.tcl,$$(@D)/logs/cts.log) > /dev/null

$$($(1)_DIR)/groute.odb: $$($(1)_DIR)/cts.odb $(SCRIPTS)/groute.tcl $(PNR_STAGE_SETTINGS) $$($(1)_PNR_POST_PLACE_SETTINGS) \
                          $$(if $$($(1)_PORT_BUFFER_REACH),$(SCRIPTS)/port_buffers.tcl) $$($(1)_BLOCK_LIBS_B0)
	@echo "$$@"
	@$$($(1)_ENV) $$($(1)_CORNER_ENV) $$(call run_pnr,$(SCRIPTS)/groute.tcl,$$(@D)/logs/groute.log) > /dev/null

$$($(1)_DIR)/routed.odb: $$($(1)_DIR)/groute.odb $(SCRIPTS)/route.tcl $(PNR_ROUTE_REPAIR) \
                          $$($(1)_PNR_ROUTE_REPAIR) \
                          $$($(1)_PNR_POST_PLACE_SETTINGS) $$(wordlist 2,2,$$($(1)_BLOCK_LATENCY)) \
                          $$(if $$($(1)_BLOCK_LATENCY),$(SCRIPTS)/block_clocks.tcl flow/platform.mk) $$($(1)_BLOCK_LIBS_B0)
	@echo "$$@"
	@$$($(1)_ENV) $$($(1)_CORNER_ENV) $$(call run_pnr_route,$(SCRIPTS)/route.tcl,$$(@D)/logs/route.log) > /dev/null

# Where a level sets a setup target for them, threshold swaps on the routed
# database mend its last setup misses (flow/scripts/vt_swap.tcl), timed at
# the stages' corners on the routed database's extracted parasitics; the
# final database is then written from the swapped one
$$($(1)_DIR)/routed.spef: $$($(1)_DIR)/routed.odb $(SCRIPTS)/extract.tcl
	@echo "$$@"
	@$$($(1)_ENV) $$(call run_pnr,$(SCRIPTS)/extract.tcl,$$(@D)/logs/extract.log) > /dev/null

$$($(1)_DIR)/swapped.odb: $$($(1)_DIR)/routed.odb $$($(1)_DIR)/routed.spef $(SCRIPTS)/vt_swap.tcl
	@echo "$$@"
	@$$($(1)_ENV) $$($(1)_CORNER_ENV) PARASITICS=$$($(1)_DIR)/routed.spef SETUP_TARGET=$$($(1)_VT_SWAP_TARGET) \
	  HOLD_FLOOR=$(VT_HOLD_FLOOR) $$(call run_pnr,$(SCRIPTS)/vt_swap.tcl,$$(@D)/logs/vt_swap.log) > /dev/null

$(1)_FINAL_SOURCE = $$(if $$($(1)_VT_SWAP_TARGET),swapped,routed)

$$($(1)_DIR)/final.odb: $$($(1)_DIR)/$$($(1)_FINAL_SOURCE).odb $(SCRIPTS)/final.tcl
	@echo "$$@"
	@$$($(1)_ENV) FINAL_SOURCE=$$($(1)_FINAL_SOURCE) $$(call run_pnr,$(SCRIPTS)/final.tcl,$$(@D)/logs/final.log) > /dev/null

$$($(1)_DIR)/final.def $$($(1)_DIR)/final.v $$($(1)_DIR)/final.spef: $$($(1)_DIR)/final.odb ;

# Final timing, one corner and one mode a session, on extracted parasitics
$$($(1)_DIR)/reports/final_%_summary.txt: $$($(1)_DIR)/final.odb $$($(1)_DIR)/final.spef $(SCRIPTS)/report.tcl
	@echo "$$@"
	@$$($(1)_ENV) STAGE=final REPORT=final_$$* CORNER=$$(word 1,$$(subst _, ,$$*)) \
	  REPORT_SDC=constraints/$(1).$$(word 2,$$(subst _, ,$$*)).sdc PARASITICS=$$($(1)_DIR)/final.spef \
	  LIB_FILES="$$(call kit_libs,$$(shell echo $$(word 1,$$(subst _, ,$$*)) | tr a-z A-Z))" \
	  MACRO_LIB_FILES="$$($(1)_SRAM_LIBS) $$(or $$($(1)_BLOCK_LIBS_$$(shell echo $$(word 1,$$(subst _, ,$$*)) | tr a-z A-Z)),$$($(1)_BLOCK_LIBS))" \
	  $$(call run_pnr,$(SCRIPTS)/report.tcl,$$($(1)_DIR)/logs/report_final_$$*.log) > /dev/null

$(1)_FINAL_REPORTS = $$(foreach r,ss_func ff_func tt_func ss_shift ff_shift tt_shift,$$($(1)_DIR)/reports/final_$$(r)_summary.txt)

# The tree at the typical corner, where the clock slew limit applies
$$($(1)_DIR)/reports/cts_tt_summary.txt: $$($(1)_DIR)/cts.odb $(SCRIPTS)/report.tcl
	@echo "$$@"
	@$$($(1)_ENV) STAGE=cts REPORT=cts_tt LIB_FILES="$$(call kit_libs,TT)" \
	  MACRO_LIB_FILES="$$($(1)_SRAM_LIBS) $$(or $$($(1)_BLOCK_LIBS_TT),$$($(1)_BLOCK_LIBS))" \
	  $$(call run_pnr,$(SCRIPTS)/report.tcl,$$($(1)_DIR)/logs/report_cts_tt.log) > /dev/null

# Free sites beside the cells that a level keeps room for
$$($(1)_DIR)/reports/final_arbiter_room.txt: $$($(1)_DIR)/final.odb $(SCRIPTS)/arbiter_report.tcl $(SCRIPTS)/arbiter_room.tcl
	@echo "$$@"
	@$$($(1)_ENV) STAGE=final $$(call run_pnr,$(SCRIPTS)/arbiter_report.tcl,$$($(1)_DIR)/logs/arbiter_room.log) > /dev/null

$$($(1)_DIR)/reports/%_summary.txt: $$($(1)_DIR)/%.odb $(SCRIPTS)/report.tcl
	@echo "$$@"
	@$$($(1)_ENV) STAGE=$$* $$(call run_pnr,$(SCRIPTS)/report.tcl,$$($(1)_DIR)/logs/report_$$*.log) > /dev/null

# A hardened block's layout comes from its own final GDS
$$($(1)_DIR)/final.gds: $$($(1)_DIR)/final.def $(SCRIPTS)/merge_gds.py $$($(1)_BLOCK_GDS)
	@echo "$$@"
	@DEF_FILE=$$< GDS_FILE=$$@ LEF_FILES="$$($(1)_LEFS)" CELL_GDS="$(CELL_GDS) $$($(1)_BLOCK_GDS)" \
	  LAYER_TECH=$(KLAYOUT_TECH) $(GDS_MERGE) $(SCRIPTS)/merge_gds.py > $$($(1)_DIR)/logs/gds.log 2>&1

$$($(1)_DIR)/images/routed.png: $$($(1)_DIR)/final.def $(SCRIPTS)/routed_image.tcl
	@mkdir -p $$(@D)
	@echo "$$@"
	@$$($(1)_ENV) $$(call run_viewer,$(SCRIPTS)/routed_image.tcl,$$($(1)_DIR)/logs/routed_image.log) > /dev/null

$(1)-synth:       $$($(1)_DIR)/synth.v
$(1)-floorplan:   $$($(1)_DIR)/floorplan.odb
$(1)-scan:        $$($(1)_DIR)/scan.odb
$(1)-grid:        $$($(1)_DIR)/grid.odb
$(1)-place:       $$($(1)_DIR)/placed.odb
$(1)-report:      $$($(1)_DIR)/reports/placed_summary.txt
$(1)-route-trial: $$($(1)_DIR)/route_trial.odb
$(1)-images:      $$($(1)_DIR)/images/placed.png $$($(1)_DIR)/images/routed.png
$(1)-cts:         $$($(1)_DIR)/reports/cts_summary.txt $$($(1)_DIR)/reports/cts_tt_summary.txt
$(1)-groute:      $$($(1)_DIR)/reports/groute_summary.txt
$(1)-route:       $$($(1)_DIR)/reports/routed_summary.txt
$(1)-final:       $$($(1)_DIR)/final.v $$($(1)_FINAL_REPORTS) $$($(1)_DIR)/final.gds \
                  $$(if $$($(1)_ROOM),$$($(1)_DIR)/reports/final_arbiter_room.txt)
$(1)-gds:         $$($(1)_DIR)/final.gds

# Floorplan and scan targets on the placed layout, or on CHECK_DEF
$(1)-checks: $$($(1)_DIR)/placed.def
	@$$($(1)_ENV) DEF_FILE=$$(or $$(CHECK_DEF),$$<) $(VIEWER) $(VIEWER_FLAGS) scripts/check_floorplan.tcl

# Placed netlist against the RTL, and the final one against the placed one
$(1)-equiv: $$($(1)_DIR)/placed.v $$($(1)_DIR)/final.v $$($(1)_DIR)/synth.v $(EQUIV_SCRIPT) $(EQUIV_JOB)
	@$$($(1)_ENV) RTL_FILES="$$($(1)_RTL)" BLACKBOXES="$$($(1)_BLACKBOXES)" \
	  EQUIV_NETLISTS="$$($(1)_DIR)/placed.v $$($(1)_DIR)/final.v" $$(call run_equiv,$(1))
endef

$(foreach d,$(DESIGNS),$(eval $(call STAGES,$(d))))

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------
# From the final database and its extracted parasitics, one corner a
# session, and from the constraints less their driving cells, which
# write_timing_model would count into every arc.
PART_VIEWS     := build/l1d_partition/views

$(PART_VIEWS)/l1d_partition.sdc: $(l1d_partition_SDC)
	@mkdir -p $(@D)
	sed -e '/set_driving_cell/d' $< > $@

$(PART_VIEWS)/l1d_partition_%.lib: build/l1d_partition/final.odb build/l1d_partition/final.spef \
                                   $(PART_VIEWS)/l1d_partition.sdc $(SCRIPTS)/views.tcl
	@echo "$@"
	@$(l1d_partition_ENV) CORNER=$* VIEW_SDC=$(PART_VIEWS)/l1d_partition.sdc PARASITICS=build/l1d_partition/final.spef \
	  LIB_FILES="$(call kit_libs,$(shell echo $* | tr a-z A-Z))" \
	  $(call run_pnr,$(SCRIPTS)/views.tcl,build/l1d_partition/logs/views_$*.log) > /dev/null

$(PART_VIEWS)/l1d_partition.lef: $(PART_VIEWS)/l1d_partition_ss.lib

# Mean clock latency inside the partition, which the top's clock pins are
# balanced to
$(PART_VIEWS)/l1d_partition_%.latency: build/l1d_partition/final.odb build/l1d_partition/final.spef \
                                       $(PART_VIEWS)/l1d_partition.sdc $(SCRIPTS)/block_latency.tcl
	@echo "$@"
	@$(l1d_partition_ENV) CORNER=$* VIEW_SDC=$(PART_VIEWS)/l1d_partition.sdc PARASITICS=build/l1d_partition/final.spef \
	  LIB_FILES="$(call kit_libs,$(shell echo $* | tr a-z A-Z))" \
	  $(call run_pnr,$(SCRIPTS)/block_latency.tcl,build/l1d_partition/logs/latency_$*.log) > /dev/null

l1d_partition-views: $(foreach c,$(CORNERS),$(PART_VIEWS)/l1d_partition_$(c).lib) $(PART_VIEWS)/l1d_partition.lef \
                     $(PART_VIEWS)/l1d_partition_ss.latency \
                     build/l1d_partition/final.v

# ----------------------------------------------------------------------------
# Flat timing of the top with the partitions' placed netlists
# ----------------------------------------------------------------------------
# Each level's placed netlist and estimated parasitics come from its own DEF;
# the flat run reads both netlists, with the SRAMs' views but not the
# partition's, and the top's constraints. openroad writes the levels' files
# and sta times the flat design.
FLAT_DIR        = $(lorgues_l1d_DIR)/flat
FLAT_SCRIPT    := scripts/flat_timing.tcl
FLAT_ENV        = FLAT_DIR=$(FLAT_DIR) PARTITION=l1d_partition PARTITION_COPIES="u_part0 u_part1 u_part2 u_part3"
run_flat        = $(VIEWER) $(VIEWER_FLAGS) -log $(2) $(1)
run_flat_timer  = sta -no_init -no_splash -exit -threads $(THREADS) $(1) > $(2) 2>&1

$(FLAT_DIR)/l1d_partition.spef: $(l1d_partition_DIR)/placed.def $(FLAT_SCRIPT)
	@mkdir -p $(@D)
	@echo "$@"
	@$(l1d_partition_ENV) $(FLAT_ENV) FLAT_STEP=level LEVEL=l1d_partition DEF_FILE=$< \
	  $(call run_flat,$(FLAT_SCRIPT),$(@D)/l1d_partition.log) > /dev/null

$(FLAT_DIR)/lorgues_l1d.spef: $(lorgues_l1d_DIR)/placed.def $(FLAT_SCRIPT)
	@mkdir -p $(@D)
	@echo "$@"
	@$(lorgues_l1d_ENV) $(FLAT_ENV) FLAT_STEP=level LEVEL=lorgues_l1d DEF_FILE=$< \
	  $(call run_flat,$(FLAT_SCRIPT),$(@D)/lorgues_l1d.log) > /dev/null

$(FLAT_DIR)/flat_summary.txt: $(FLAT_DIR)/l1d_partition.spef $(FLAT_DIR)/lorgues_l1d.spef $(lorgues_l1d_SDC)
	@echo "$@"
	@$(lorgues_l1d_ENV) $(FLAT_ENV) FLAT_STEP=flat \
	  MACRO_LIB_FILES="$(call SRAM_LIB,$(TAG_SRAM)) $(call SRAM_LIB,$(DATA_SRAM))" \
	  $(call run_flat_timer,$(FLAT_SCRIPT),$(@D)/flat.log)

lorgues_l1d-flat: $(FLAT_DIR)/flat_summary.txt

# ----------------------------------------------------------------------------
# Flat timing of the routed levels
# ----------------------------------------------------------------------------
# Both levels' final netlists and extracted parasitics, one corner and one
# mode a session, clocks propagated, with the clock arrival at the port
# registers of both levels. A session fails on negative setup or hold
# slack, or where a port register lies outside its limit. FLAT_TOP_NETLIST
# takes another top netlist on the same parasitics, and FLAT_SDC_FILE other
# constraints, for the bad cases of those reports.
FLAT_ROUTED_DIR = $(lorgues_l1d_DIR)/flat_routed
FLAT_TOP_NETLIST = $(lorgues_l1d_DIR)/final.v
FLAT_PART_DIR   = $(l1d_partition_DIR)
FLAT_ROUTED_ENV = PARTITION_NETLIST=$(FLAT_PART_DIR)/final.v PARTITION_SPEF=$(FLAT_PART_DIR)/final.spef \
                  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(lorgues_l1d_DIR)/final.spef ROUTED=1
flat_corner     = $(shell echo $(word 1,$(subst _, ,$(1))) | tr a-z A-Z)
flat_mode       = $(word 2,$(subst _, ,$(1)))

$(FLAT_ROUTED_DIR)/%_summary.txt: $(FLAT_PART_DIR)/final.v $(FLAT_PART_DIR)/final.spef \
                                  $(FLAT_TOP_NETLIST) $(lorgues_l1d_DIR)/final.spef $(FLAT_SCRIPT) \
                                  scripts/port_clocks.tcl
	@mkdir -p $(@D)
	@echo "$@"
	@$(lorgues_l1d_ENV) $(FLAT_ENV) $(FLAT_ROUTED_ENV) FLAT_STEP=flat FLAT_DIR=$(FLAT_ROUTED_DIR) FLAT_REPORT=$* \
	  LIB_FILES="$(call kit_libs,$(call flat_corner,$*))" \
	  MACRO_LIB_FILES="$(call SRAM_LIB,$(TAG_SRAM)) $(call SRAM_LIB,$(DATA_SRAM))" \
	  FLAT_SDC=$(or $(FLAT_SDC_FILE),constraints/lorgues_l1d.$(call flat_mode,$*).sdc) \
	  $(call run_flat_timer,$(FLAT_SCRIPT),$(@D)/$*.log); \
	  status=$$?; grep -h -E '^(worst on|PASS|FAIL) ' $(@D)/$*_timing_check.txt $(@D)/$*_port_clocks.txt; exit $$status

lorgues_l1d-flat-routed: $(foreach r,ss_func ff_func tt_func ss_shift ff_shift tt_shift,$(FLAT_ROUTED_DIR)/$(r)_summary.txt)

.PHONY: lorgues_l1d-flat lorgues_l1d-flat-routed

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
partition: l1d_partition-report l1d_partition-route-trial l1d_partition-cts l1d_partition-groute \
           l1d_partition-route l1d_partition-final l1d_partition-views l1d_partition-images
top:       lorgues_l1d-report lorgues_l1d-route-trial lorgues_l1d-cts lorgues_l1d-groute \
           lorgues_l1d-route lorgues_l1d-final lorgues_l1d-images

.PHONY: partition top l1d_partition-views

# ----------------------------------------------------------------------------
# Hand-off views of both levels
# ----------------------------------------------------------------------------
include flow/views.mk

# ----------------------------------------------------------------------------
# B0 functional ECO
# ----------------------------------------------------------------------------
include flow/eco.mk
