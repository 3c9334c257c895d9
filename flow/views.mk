# ============================================================================
# views.mk : hand-off views of both levels, by stepping
# ============================================================================
# Run from the repository root: make -f flow/Makefile views STEPPING=b0

STEPPING       ?= a0
VIEW_CORNERS   := ss tt ff
VIEW_MODES     := func shift
VIEW_LEVELS    := l1d_partition lorgues_l1d

# A level's timing view is written with the views of the blocks inside it
VIEW_BLOCKS_lorgues_l1d := l1d_partition

# ----------------------------------------------------------------------------
# Source databases of each stepping
# ----------------------------------------------------------------------------
# Each level's final database, extraction and netlist come from its source
# folder. Where a level's own stream holds the blocks of the stepping, the
# stream is linked; otherwise the level's DEF is streamed again with them.
VIEWS_a0                  := build/views
SOURCE_a0_l1d_partition   := build/l1d_partition
SOURCE_a0_lorgues_l1d     := build/lorgues_l1d
GDS_a0_l1d_partition      := build/l1d_partition/final.gds
GDS_a0_lorgues_l1d        := build/lorgues_l1d/final.gds

# B0 is a partition ECO. Its top is the A0 top with the B0 partition's views
# and stream.
VIEWS_b0                  := build/b0/views
SOURCE_b0_l1d_partition   := build/b0/l1d_partition
SOURCE_b0_lorgues_l1d     := build/lorgues_l1d
GDS_b0_l1d_partition      := build/b0/l1d_partition/final.gds
GDS_b0_lorgues_l1d        :=

# A copy that costs no room where the build lies on one file system
link_view       = ln -f $(1) $(2) 2>/dev/null || cp -p $(1) $(2)

# ----------------------------------------------------------------------------
# Views of one level in one stepping
# ----------------------------------------------------------------------------
# $(1) stepping, $(2) level. The timing views are written one corner a
# session, since with several corners loaded every view takes the slow
# clock-to-output, and from the functional constraints less their driving
# cells, which write_timing_model would count into every arc.
define LEVEL_VIEWS
$(1)_$(2)_OUT    := $$(VIEWS_$(1))/$(2)
$(1)_$(2)_WORK   := $$(VIEWS_$(1))/work
$(1)_$(2)_SOURCE := $$(SOURCE_$(1)_$(2))

$$($(1)_$(2)_WORK)/$(2).sdc: constraints/$(2).func.sdc
	@mkdir -p $$(@D)
	sed -e '/set_driving_cell/d' $$< > $$@

$$($(1)_$(2)_OUT)/$(2)_%.lib: $$($(1)_$(2)_SOURCE)/final.odb $$($(1)_$(2)_SOURCE)/final.spef \
                              $$($(1)_$(2)_WORK)/$(2).sdc $(SCRIPTS)/handoff.tcl \
                              $$(foreach block,$$(VIEW_BLOCKS_$(2)),$$(VIEWS_$(1))/$$(block)/$$(block)_%.lib)
	@mkdir -p $$(@D)
	@echo "$$@"
	@$$($(2)_ENV) BUILD_DIR=$$($(1)_$(2)_SOURCE) VIEWS_DIR=$$(@D) CORNER=$$* \
	  VIEW_SDC=$$($(1)_$(2)_WORK)/$(2).sdc PARASITICS=$$($(1)_$(2)_SOURCE)/final.spef \
	  LIB_FILES="$$(call kit_libs,$$(shell echo $$* | tr a-z A-Z))" \
	  MACRO_LIB_FILES="$$($(2)_SRAM_LIBS) $$(foreach block,$$(VIEW_BLOCKS_$(2)),$$(VIEWS_$(1))/$$(block)/$$(block)_$$*.lib)" \
	  $$(call run_pnr,$(SCRIPTS)/handoff.tcl,$$($(1)_$(2)_WORK)/$(2)_$$*.log) > /dev/null

$$($(1)_$(2)_OUT)/$(2).lef $$($(1)_$(2)_OUT)/$(2).pg.v: $$($(1)_$(2)_OUT)/$(2)_ss.lib ;

# Netlist without taps, fill and decap, as the flow writes it
$$($(1)_$(2)_OUT)/$(2).v: $$($(1)_$(2)_SOURCE)/final.v
	@mkdir -p $$(@D)
	$$(call link_view,$$<,$$@)

# ASAP7 has one set of extraction rules, so every corner reads the same
# parasitics, as the flow's final reports and sign-off do
$$($(1)_$(2)_OUT)/$(2)_%.spef: $$($(1)_$(2)_SOURCE)/final.spef
	@mkdir -p $$(@D)
	$$(call link_view,$$<,$$@)

$$($(1)_$(2)_OUT)/$(2).%.sdc: constraints/$(2).%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

ifneq ($$(GDS_$(1)_$(2)),)
$$($(1)_$(2)_OUT)/$(2).gds: $$(GDS_$(1)_$(2))
	@mkdir -p $$(@D)
	$$(call link_view,$$<,$$@)
else
$$($(1)_$(2)_OUT)/$(2).gds: $$($(1)_$(2)_SOURCE)/final.def $(SCRIPTS)/merge_gds.py \
                            $$(foreach block,$$(VIEW_BLOCKS_$(2)),$$(VIEWS_$(1))/$$(block)/$$(block).gds \
                                                                 $$(VIEWS_$(1))/$$(block)/$$(block).lef)
	@mkdir -p $$(@D) $$($(1)_$(2)_WORK)
	@echo "$$@"
	@DEF_FILE=$$< GDS_FILE=$$@ LAYER_TECH=$(KLAYOUT_TECH) \
	  LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $$(foreach m,$$($(2)_MACROS),$$(call SRAM_LEF,$$(m))) \
	             $$(foreach block,$$(VIEW_BLOCKS_$(2)),$$(VIEWS_$(1))/$$(block)/$$(block).lef)" \
	  CELL_GDS="$(CELL_GDS) $$(foreach block,$$(VIEW_BLOCKS_$(2)),$$(VIEWS_$(1))/$$(block)/$$(block).gds)" \
	  $(GDS_MERGE) $(SCRIPTS)/merge_gds.py > $$($(1)_$(2)_WORK)/$(2)_gds.log 2>&1
endif

$(1)_$(2)_VIEWS := $$(addprefix $$($(1)_$(2)_OUT)/$(2), \
                     .gds .lef $$(foreach c,$(VIEW_CORNERS),_$$(c).lib) .v .pg.v \
                     $$(foreach c,$(VIEW_CORNERS),_$$(c).spef) $$(foreach m,$(VIEW_MODES),.$$(m).sdc))
endef

$(foreach s,a0 b0,$(foreach l,$(VIEW_LEVELS),$(eval $(call LEVEL_VIEWS,$(s),$(l)))))

views-a0: $(foreach l,$(VIEW_LEVELS),$(a0_$(l)_VIEWS))
views-b0: $(foreach l,$(VIEW_LEVELS),$(b0_$(l)_VIEWS))
views:    views-$(STEPPING)

.PHONY: views views-a0 views-b0
