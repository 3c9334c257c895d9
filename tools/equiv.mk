# ============================================================================
# equiv.mk : equivalence check of each level's final netlist
# ============================================================================

EQUIV_SCRIPT        := tools/equiv.sh
EQUIV_JOB           := tools/equiv.yaml
EQUIV_WALL_S        := 3600
EQUIV_REMOVED_PORTS := scan_out

# Clocks of each level, and further keys of its job. The top's clocks are
# asynchronous, so pulses and crossings are left to the crossing checks.
l1d_partition_EQUIV_CLOCKS := clk
l1d_partition_EQUIV_KEYS   :=
lorgues_l1d_EQUIV_CLOCKS   := clk hclk
lorgues_l1d_EQUIV_KEYS     := control_rule: off

# $(call run_equiv,LEVEL), with the level's flow environment set
run_equiv = EQUIV_JOB=$(EQUIV_JOB) EQUIV_WALL_S=$(EQUIV_WALL_S) \
            EQUIV_REMOVED_PORTS="$(EQUIV_REMOVED_PORTS)" \
            EQUIV_CLOCKS="$($(1)_EQUIV_CLOCKS)" EQUIV_KEYS="$($(1)_EQUIV_KEYS)" \
            bash $(EQUIV_SCRIPT)

# ----------------------------------------------------------------------------
# Proof of an ECO patch against the netlist of the changed RTL
# ----------------------------------------------------------------------------
# $(call run_eco_check,LEVEL,GOLDEN,CANDIDATE,PATTERNS,DIR): exit 0 on a
# proof, 1 with the differing points' leaves added to PATTERNS, 2 else
ECO_CHECK_WALL_S := 900

run_eco_check = ECO_GOLDEN=$(2) ECO_CANDIDATE=$(3) ECO_PATTERNS=$(4) ECO_CHECK_DIR=$(5) \
                ECO_REMOVED_PORTS="$(EQUIV_REMOVED_PORTS)" ECO_CLOCKS="$($(1)_EQUIV_CLOCKS)" \
                ECO_CHECK_WALL_S=$(ECO_CHECK_WALL_S) tclsh tools/eco_check.tcl
