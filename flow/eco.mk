# ============================================================================
# eco.mk : B0 functional ECO on the routed A0 partition
# ============================================================================

B0_PART_DIR    := $(B0_DIR)/l1d_partition
B0_PART_RTL    := $(patsubst rtl/%,$(B0_SRC)/rtl/%,$(l1d_partition_RTL))

# The A0 partition's stages with the B0 folder and sources
B0_PART_ENV     = $(l1d_partition_ENV) BUILD_DIR=$(B0_PART_DIR)

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# Same script and settings as A0, so that the unchanged logic comes out
# with the same structure and the patch can be found by comparing the two
$(B0_PART_DIR)/synth.v: $(B0_SRC)/.patched $(l1d_partition_SDC) $(SYNTH_SCRIPT)
	@mkdir -p $(@D)/logs
	@echo "synthesis of l1d_partition, B0"
	@$(B0_PART_ENV) RTL_FILES="$(B0_PART_RTL)" BLACKBOXES="$(l1d_partition_BLACKBOXES)" \
	  $(run_synth) > $(@D)/logs/synth.log 2>&1

b0-synth: $(B0_PART_DIR)/synth.v

.PHONY: b0-synth

# ----------------------------------------------------------------------------
# Patch of the routed A0 database
# ----------------------------------------------------------------------------
A0_PART_DIR    := $(l1d_partition_DIR)

# The patch rests on random words, which a rare difference can pass. Each
# round's netlist is proved against the new netlist; a difference comes
# back as patterns for the words of the next round.
ECO_ROUNDS     := 6

$(B0_PART_DIR)/patched.odb: $(A0_PART_DIR)/final.odb $(B0_PART_DIR)/synth.v \
                            $(SCRIPTS)/eco_patch.tcl $(SCRIPTS)/eco_cones.tcl tools/eco_check.tcl
	@echo "$@"
	@mkdir -p $(B0_PART_DIR)/eco $(B0_PART_DIR)/logs && rm -f $(B0_PART_DIR)/eco/patterns.txt \
	  $(B0_PART_DIR)/logs/eco_patch_*.log $(B0_PART_DIR)/logs/eco_check_*.log
	@for round in $$(seq $(ECO_ROUNDS)); do \
	  $(B0_PART_ENV) ECO_START_DIR=$(A0_PART_DIR) ECO_NETLIST=$(B0_PART_DIR)/synth.v ECO_LAYOUT_PORTS="scan_out*" \
	    $(call run_pnr,$(SCRIPTS)/eco_patch.tcl,$(B0_PART_DIR)/logs/eco_patch_$$round.log) > /dev/null || exit 1; \
	  $(B0_PART_ENV) $(call run_eco_check,l1d_partition,$(B0_PART_DIR)/synth.v,$(B0_PART_DIR)/patched.v,$(B0_PART_DIR)/eco/patterns.txt,$(B0_PART_DIR)/eco/check) \
	    > $(B0_PART_DIR)/logs/eco_check_$$round.log 2>&1; status=$$?; \
	  echo "patch round $$round: proof exit $$status"; \
	  [ $$status -eq 0 ] && exit 0; [ $$status -eq 1 ] || exit $$status; \
	done; echo "the patch was not proved in $(ECO_ROUNDS) rounds"; exit 1

$(B0_PART_DIR)/patched.v: $(B0_PART_DIR)/patched.odb ;

b0-patch: $(B0_PART_DIR)/patched.odb

.PHONY: b0-patch

# ----------------------------------------------------------------------------
# Placement, clock leaves, scan and repair of the new cells
# ----------------------------------------------------------------------------
$(B0_PART_DIR)/placed.odb: $(B0_PART_DIR)/patched.odb $(l1d_partition_FLOW_SDC) \
                           $(SCRIPTS)/eco_place.tcl $(SCRIPTS)/eco_cones.tcl
	@echo "$@"
	@$(B0_PART_ENV) $(l1d_partition_CORNER_ENV) \
	  $(call run_pnr,$(SCRIPTS)/eco_place.tcl,$(B0_PART_DIR)/logs/eco_place.log) > /dev/null

b0-place: $(B0_PART_DIR)/placed.odb

.PHONY: b0-place

# ----------------------------------------------------------------------------
# Detailed route, fill and the final views of the B0 partition
# ----------------------------------------------------------------------------
# The router takes the flow's thread count here, as every other stage. The
# ECO cells are repaired once more on the routed, extracted wires at both
# corners, and the nets that the repair changes are routed again in a
# session of their own.
$(B0_PART_DIR)/eco_routed.odb: $(B0_PART_DIR)/placed.odb $(SCRIPTS)/eco_route.tcl
	@echo "$@"
	@$(B0_PART_ENV) ECO_ROUTE_FROM=placed ECO_ROUTE_TO=eco_routed ECO_FILL=0 \
	  $(call run_pnr,$(SCRIPTS)/eco_route.tcl,$(B0_PART_DIR)/logs/eco_route.log) > /dev/null

$(B0_PART_DIR)/repaired.odb: $(B0_PART_DIR)/eco_routed.odb $(SCRIPTS)/eco_repair.tcl
	@echo "$@"
	@$(B0_PART_ENV) $(l1d_partition_CORNER_ENV) \
	  $(call run_pnr,$(SCRIPTS)/eco_repair.tcl,$(B0_PART_DIR)/logs/eco_repair.log) > /dev/null

$(B0_PART_DIR)/routed.odb: $(B0_PART_DIR)/repaired.odb $(SCRIPTS)/eco_route.tcl
	@echo "$@"
	@$(B0_PART_ENV) ECO_ROUTE_FROM=repaired ECO_ROUTE_TO=routed ECO_FILL=1 \
	  $(call run_pnr,$(SCRIPTS)/eco_route.tcl,$(B0_PART_DIR)/logs/eco_fill.log) > /dev/null

$(B0_PART_DIR)/final.odb: $(B0_PART_DIR)/routed.odb $(SCRIPTS)/final.tcl
	@echo "$@"
	@$(B0_PART_ENV) FINAL_SOURCE=routed $(call run_pnr,$(SCRIPTS)/final.tcl,$(B0_PART_DIR)/logs/final.log) > /dev/null

$(B0_PART_DIR)/final.def $(B0_PART_DIR)/final.v $(B0_PART_DIR)/final.spef: $(B0_PART_DIR)/final.odb ;

b0-route: $(B0_PART_DIR)/final.odb

.PHONY: b0-route

# Final timing, one corner and one mode a session, on extracted parasitics
$(B0_PART_DIR)/reports/final_%_summary.txt: $(B0_PART_DIR)/final.odb $(B0_PART_DIR)/final.spef $(SCRIPTS)/report.tcl
	@echo "$@"
	@$(B0_PART_ENV) STAGE=final REPORT=final_$* CORNER=$(word 1,$(subst _, ,$*)) \
	  REPORT_SDC=constraints/l1d_partition.$(word 2,$(subst _, ,$*)).sdc PARASITICS=$(B0_PART_DIR)/final.spef \
	  LIB_FILES="$(call kit_libs,$(call flat_corner,$*))" MACRO_LIB_FILES="$(l1d_partition_SRAM_LIBS)" \
	  $(call run_pnr,$(SCRIPTS)/report.tcl,$(B0_PART_DIR)/logs/report_final_$*.log) > /dev/null

B0_PART_REPORTS := $(foreach r,ss_func ff_func ss_shift ff_shift,$(B0_PART_DIR)/reports/final_$(r)_summary.txt)

# The layout stream, with the cells' layouts, as the A0 flow writes it
$(B0_PART_DIR)/final.gds: $(B0_PART_DIR)/final.def $(SCRIPTS)/merge_gds.py
	@echo "$@"
	@DEF_FILE=$< GDS_FILE=$@ LEF_FILES="$(l1d_partition_LEFS)" CELL_GDS="$(CELL_GDS)" \
	  LAYER_TECH=$(KLAYOUT_TECH) $(GDS_MERGE) $(SCRIPTS)/merge_gds.py > $(B0_PART_DIR)/logs/gds.log 2>&1

# ----------------------------------------------------------------------------
# Views of the B0 partition for the top
# ----------------------------------------------------------------------------
# As the A0 partition's: one corner a session, from the constraints less
# their driving cells
B0_PART_VIEWS  := $(B0_PART_DIR)/views

$(B0_PART_VIEWS)/l1d_partition_%.lib: $(B0_PART_DIR)/final.odb $(B0_PART_DIR)/final.spef \
                                      $(PART_VIEWS)/l1d_partition.sdc $(SCRIPTS)/views.tcl
	@echo "$@"
	@$(B0_PART_ENV) CORNER=$* VIEW_SDC=$(PART_VIEWS)/l1d_partition.sdc PARASITICS=$(B0_PART_DIR)/final.spef \
	  LIB_FILES="$(call kit_libs,$(shell echo $* | tr a-z A-Z))" \
	  $(call run_pnr,$(SCRIPTS)/views.tcl,$(B0_PART_DIR)/logs/views_$*.log) > /dev/null

$(B0_PART_VIEWS)/l1d_partition.lef: $(B0_PART_VIEWS)/l1d_partition_ss.lib

$(B0_PART_VIEWS)/l1d_partition_%.latency: $(B0_PART_DIR)/final.odb $(B0_PART_DIR)/final.spef \
                                          $(PART_VIEWS)/l1d_partition.sdc $(SCRIPTS)/block_latency.tcl
	@echo "$@"
	@$(B0_PART_ENV) CORNER=$* VIEW_SDC=$(PART_VIEWS)/l1d_partition.sdc PARASITICS=$(B0_PART_DIR)/final.spef \
	  LIB_FILES="$(call kit_libs,$(shell echo $* | tr a-z A-Z))" \
	  $(call run_pnr,$(SCRIPTS)/block_latency.tcl,$(B0_PART_DIR)/logs/latency_$*.log) > /dev/null

B0_PART_VIEW_FILES := $(foreach c,$(CORNERS),$(B0_PART_VIEWS)/l1d_partition_$(c).lib) $(B0_PART_VIEWS)/l1d_partition.lef \
                      $(B0_PART_VIEWS)/l1d_partition_ss.latency

b0-final: $(B0_PART_DIR)/final.v $(B0_PART_REPORTS) $(B0_PART_DIR)/final.gds $(B0_PART_VIEW_FILES)

.PHONY: b0-final

# ----------------------------------------------------------------------------
# Equivalence of the ECO netlist with the patched RTL
# ----------------------------------------------------------------------------
# The synthesized B0 netlist is proved against the patched RTL with the
# synthesis stages as hints, and the routed ECO netlist against that
# netlist, register by register
b0-equiv: $(B0_PART_DIR)/synth.v $(B0_PART_DIR)/final.v $(EQUIV_SCRIPT) $(EQUIV_JOB)
	@$(B0_PART_ENV) RTL_FILES="$(B0_PART_RTL)" BLACKBOXES="$(l1d_partition_BLACKBOXES)" \
	  EQUIV_NETLISTS="$(B0_PART_DIR)/final.v" $(call run_equiv,l1d_partition)

.PHONY: b0-equiv

# ----------------------------------------------------------------------------
# The top with the B0 partition
# ----------------------------------------------------------------------------
# The top's logic, placement and tree stay as in A0. Its B0 layout is the A0
# top's DEF, marked as B0's by a comment line, so that sign-off can hold it
# to the A0 DEF, and its stream holds the B0 partition's layout.
B0_TOP_DIR     := $(B0_DIR)/lorgues_l1d
B0_TOP_LEFS     = $(TECH_LEF) $(CELL_LEFS) $(call SRAM_LEF,$(TAG_SRAM)) $(B0_PART_VIEWS)/l1d_partition.lef

$(B0_TOP_DIR)/final.def: $(lorgues_l1d_DIR)/final.def
	@mkdir -p $(@D)
	@echo "$@"
	@{ echo "# lorgues_l1d B0: the A0 top layout, with the B0 partition's views and GDS"; cat $<; } > $@

$(B0_TOP_DIR)/final.gds: $(B0_TOP_DIR)/final.def $(B0_PART_DIR)/final.gds $(B0_PART_VIEWS)/l1d_partition.lef \
                         $(SCRIPTS)/merge_gds.py
	@mkdir -p $(@D)/logs
	@echo "$@"
	@DEF_FILE=$< GDS_FILE=$@ LEF_FILES="$(B0_TOP_LEFS)" CELL_GDS="$(CELL_GDS) $(B0_PART_DIR)/final.gds" \
	  LAYER_TECH=$(KLAYOUT_TECH) $(GDS_MERGE) $(SCRIPTS)/merge_gds.py > $(@D)/logs/gds.log 2>&1

b0-top: $(B0_TOP_DIR)/final.def $(B0_TOP_DIR)/final.gds

b0: b0-final b0-top

.PHONY: b0-top b0
