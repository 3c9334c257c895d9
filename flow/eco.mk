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

$(B0_PART_DIR)/patched.odb: $(A0_PART_DIR)/final.odb $(B0_PART_DIR)/synth.v \
                            $(SCRIPTS)/eco_patch.tcl $(SCRIPTS)/eco_cones.tcl
	@echo "$@"
	@$(B0_PART_ENV) ECO_START_DIR=$(A0_PART_DIR) ECO_NETLIST=$(B0_PART_DIR)/synth.v ECO_LAYOUT_PORTS="scan_out*" \
	  $(call run_pnr,$(SCRIPTS)/eco_patch.tcl,$(B0_PART_DIR)/logs/eco_patch.log) > /dev/null

b0-patch: $(B0_PART_DIR)/patched.odb

.PHONY: b0-patch
