# ============================================================================
# Makefile : simulation, layout, checks and sign-off of both levels
# ============================================================================

SIGNOFF        := signoff
LEVELS         := l1d_partition lorgues_l1d
TESTS          := workload latency remote miss store mixed sector config reset races starvation
SEEDS          := 1 2

# The layout platform's kit files and cell models
FLOW_HOME      ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include tools/sim.mk


.PHONY: FORCE all sim bench mutants coverage flow partition-flow top-flow early checks equiv ci signoff model clean \
        scan-sim reset-sim scan-sim-bad reset-sim-bad checks-bad layout-sims routed \
        ir-sum ir-sum-bad flat-routed flat-routed-b0 flat-routed-bad flat-results flat-results-bad views \
        b0-flow b0-equiv b0-routed b0-ci b0-two-banks-ci eco-cells eco-cells-bad

all: ci

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Each run's last line is BENCH PASS or BENCH FAIL
SIM_RUNS       := $(addprefix test=,$(TESTS)) $(addprefix test=random+seed=,$(SEEDS))

sim: $(addprefix build/sim/,$(addsuffix .log,$(SIM_RUNS)))
	@grep -h -E "^FIGURE|^BENCH" $^
	@! grep -L "^BENCH PASS" $^ | grep .

build/sim/%.log: FORCE
	@mkdir -p $(@D)
	-@$(call run_sim,$(subst +, +,+$*),$@)

FORCE:

# ----------------------------------------------------------------------------
# Sign-off checks that need only the sources
# ----------------------------------------------------------------------------
bench:
	$(foreach l,$(LEVELS),$(SIGNOFF) run signoff/$(l).toml --only lock,design,bench --out build/signoff/$(l).bench &&) true

mutants:
	$(SIGNOFF) run signoff/lorgues_l1d.toml --only mutants,coverage -j $(THREADS) --out build/signoff/lorgues_l1d.mutants

# ----------------------------------------------------------------------------
# Layout, partition first: the top reads the partition's views
# ----------------------------------------------------------------------------
partition-flow:
	$(MAKE) -f flow/Makefile partition

top-flow: partition-flow
	$(MAKE) -f flow/Makefile top

flow: top-flow

early: flow
	$(SIGNOFF) run signoff/l1d_partition.toml --early build/l1d_partition/placed.def --out build/signoff/l1d_partition.early
	$(SIGNOFF) run signoff/lorgues_l1d.toml --early build/lorgues_l1d/placed.def --out build/signoff/lorgues_l1d.early

# Own checks; a miss passes only while signoff/pending lists it
GATE           := scripts/pending_gate.sh

# The newest layout of a level: final once routed, else placed
layout_def      = $(lastword $(wildcard build/$(1)/placed.def build/$(1)/final.def) build/$(1)/placed.def)

checks: flow checks-bad
	$(foreach l,$(LEVELS),$(GATE) $(l)-checks $(MAKE) -f flow/Makefile $(l)-checks &&) true
	$(foreach l,$(LEVELS),$(GATE) $(l)-slvt tclsh scripts/check_vt_share.tcl $(call layout_def,$(l)) &&) true

# The own layout checks fail on bad inputs: a turned macro and a moved pin,
# every RVT cell turned SLVT, a DEF cut short, and bad sign-off reports for
# the IR sum
checks-bad: partition-flow ir-sum-bad
	@def=$$(tests/cases/bad_floorplan.sh l1d_partition) && \
	  scripts/expect_fail.sh '^FAIL (macro_orientation|pin)' build/checks/bad_floorplan.log \
	    $(MAKE) -f flow/Makefile l1d_partition-checks CHECK_DEF=$$def
	@set -- $$(tests/cases/bad_vt_share.sh l1d_partition) && \
	  scripts/expect_fail.sh '^FAIL slvt_share .* SLVT of' build/checks/bad_vt.log tclsh scripts/check_vt_share.tcl $$1 && \
	  scripts/expect_fail.sh '^FAIL slvt_share read' build/checks/short_vt.log tclsh scripts/check_vt_share.tcl $$2

# Static IR drop of both levels added up, from each level's sign-off report
IR_SUM_LIMIT   := 3.0
IR_REPORTS     ?= $(foreach l,$(LEVELS),build/signoff/$(l)/report.json)

ir-sum:
	@$(GATE) ir-sum tclsh scripts/check_ir_sum.tcl $(IR_SUM_LIMIT) $(IR_REPORTS)

# The sum fails over the limit, and on a report that is missing, cut short
# or without its figure
ir-sum-bad: FORCE
	@set -- $$(tests/cases/bad_ir_sum.sh) && \
	  scripts/expect_fail.sh '^FAIL ir_sum .* over the limit' build/checks/ir_sum_high.log \
	    tclsh scripts/check_ir_sum.tcl $(IR_SUM_LIMIT) $$1 $$2 && \
	  scripts/expect_fail.sh '^FAIL ir_sum cannot parse' build/checks/ir_sum_short.log \
	    tclsh scripts/check_ir_sum.tcl $(IR_SUM_LIMIT) $$1 $$3 && \
	  scripts/expect_fail.sh '^FAIL ir_sum no IR drop figure' build/checks/ir_sum_error.log \
	    tclsh scripts/check_ir_sum.tcl $(IR_SUM_LIMIT) $$1 $$4 && \
	  scripts/expect_fail.sh '^FAIL ir_sum no report' build/checks/ir_sum_missing.log \
	    tclsh scripts/check_ir_sum.tcl $(IR_SUM_LIMIT) $$1 $$5

equiv: flow
	$(foreach l,$(LEVELS),$(GATE) $(l)-equiv $(MAKE) -f flow/Makefile $(l)-equiv &&) true

# ----------------------------------------------------------------------------
# Scan shift and reset simulations
# ----------------------------------------------------------------------------
# Each level runs its newest layout netlist in build/, or NETLIST_<level>,
# and the top runs with the partition's netlist inside it
SCAN_SIM       = GATE_SIM_COMMAND='$(call gate_sim,"$$SIM_LIST",scan_shift_tb)'
RESET_SIM      = RTL_SIM_COMMAND='$(call rtl_sim,"$$SIM_LIST",reset_xcheck_tb)' \
                 GATE_SIM_COMMAND='$(call gate_sim,"$$SIM_LIST",reset_xcheck_tb)'

scan-sim: $(addprefix scan-sim-,$(LEVELS))

scan-sim-%: FORCE
	@$(SCAN_SIM) scripts/scan_shift.sh $* "$(NETLIST_$*)" "$(NETLIST_l1d_partition)"

reset-sim: $(foreach l,$(LEVELS),reset-sim-$(l)-rtl reset-sim-$(l)-netlist)

reset-sim-%-rtl: FORCE
	@$(RESET_SIM) scripts/reset_xcheck.sh $* rtl

reset-sim-%-netlist: FORCE
	@$(RESET_SIM) scripts/reset_xcheck.sh $* netlist "$(NETLIST_$*)" "$(NETLIST_l1d_partition)"

# Both checks must fail on bad inputs: a partition netlist with a chain cut
# or a flop dropped from its chain, and RTL without the request FIFO's count
# reset
scan-sim-bad: FORCE
	@for mode in cut skip; do \
	  netlist=$$(tests/cases/bad_scan.sh l1d_partition $$mode) || exit 1; \
	  $(SCAN_SIM) RUN_TAG=bad_$$mode scripts/expect_fail.sh '^CHAIN [0-9]+ FAIL' build/checks/scan_sim_$$mode.log \
	    scripts/scan_shift.sh l1d_partition $$netlist || exit 1; \
	done

reset-sim-bad: FORCE
	@rtl=$$(tests/cases/bad_reset.sh) && \
	  $(RESET_SIM) RUN_TAG=bad scripts/expect_fail.sh '^UNKNOWN c_req_ready' build/checks/reset_sim.log \
	    scripts/reset_xcheck.sh l1d_partition rtl $$rtl

# The routed netlists, and the simulations on them and on bad inputs
layout-sims: flow
	$(MAKE) scan-sim reset-sim scan-sim-bad reset-sim-bad $(foreach l,$(LEVELS),NETLIST_$(l)=build/$(l)/final.v)

# Routed levels: router rules and routing, and slack in every mode and corner
# on the extracted layout; a miss passes only while signoff/pending lists it
ROUTED_LEVELS  := $(LEVELS)

routed: flow
	$(foreach l,$(ROUTED_LEVELS),$(SIGNOFF) run signoff/$(l).toml --only routing,slack --out build/signoff/$(l).routed &&) true

# Flat timing of the routed levels in both modes at SS, FF and TT, with the
# clocks of both levels' port registers. The six sessions run first, then
# setup, hold and the port register clocks are gated apart, and a miss
# passes only while signoff/pending lists its own key.
flat-routed: flow
	-@$(MAKE) -k -f flow/Makefile lorgues_l1d-flat-routed
	@$(MAKE) flat-results

# The same with the B0 partition inside the A0 top
flat-routed-b0: b0-flow
	-@$(MAKE) -k -f flow/Makefile lorgues_l1d-flat-routed \
	  FLAT_PART_DIR=build/b0/l1d_partition FLAT_ROUTED_DIR=build/b0/lorgues_l1d/flat_routed
	@$(MAKE) flat-results FLAT_KEY=lorgues_l1d_b0 FLAT_RESULTS_DIR=build/b0/lorgues_l1d/flat_routed

# The sessions' reports in FLAT_RESULTS_DIR, one gate a result under
# FLAT_KEY-flat-setup, -hold and -port-clocks. All three gates run before
# the target fails.
FLAT_KEY       ?= lorgues_l1d
FLAT_RESULTS_DIR ?= build/lorgues_l1d/flat_routed

flat-results: FORCE
	@failed=""; \
	for result in setup hold port_clocks; do \
	  $(GATE) $(FLAT_KEY)-flat-$$(echo $$result | tr _ -) tclsh scripts/flat_results.tcl $(FLAT_RESULTS_DIR) $$result || \
	    failed="$$failed $$result"; \
	done; \
	[ -z "$$failed" ] || { echo "FAIL $(FLAT_KEY) flat results:$$failed"; exit 1; }

# The port clock report fails on a top whose first partition takes its
# clock from the port, ahead of the top's tree, and the timing report on
# a clock period cut to 600 ps
flat-routed-bad: flow flat-results-bad
	@netlist=$$(tests/cases/bad_port_clocks.sh) && \
	  scripts/expect_fail.sh '^worst on clk +-[0-9]{3}\.[0-9] ps .* at u_part0/' build/checks/port_clocks.log \
	    $(MAKE) -f flow/Makefile build/checks/flat_routed/ss_func_summary.txt \
	      FLAT_ROUTED_DIR=build/checks/flat_routed FLAT_TOP_NETLIST=$$netlist
	@sdc=$$(tests/cases/bad_flat_period.sh) && \
	  scripts/expect_fail.sh '^FAIL flat_timing setup -[0-9]+\.[0-9] ps' build/checks/flat_period.log \
	    $(MAKE) -f flow/Makefile build/checks/flat_period/ss_func_summary.txt \
	      FLAT_ROUTED_DIR=build/checks/flat_period FLAT_SDC_FILE=$$sdc

# The gates fail on a hold miss at FF that signoff/pending doesn't list,
# beside the listed setup miss, and the results on a session's report that
# is missing, cut short or left by an earlier run
flat-results-bad: FORCE
	@set -- $$(tests/cases/bad_flat_results.sh) && \
	  scripts/expect_fail.sh '^GATE FAIL lorgues_l1d-flat-hold failed' build/checks/flat_results_hold.log \
	    $(MAKE) --no-print-directory flat-results FLAT_KEY=lorgues_l1d FLAT_RESULTS_DIR=$$1 && \
	  scripts/expect_fail.sh '^FAIL flat_results setup cannot read .*/tt_shift_timing_check.txt$$' build/checks/flat_results_missing.log \
	    tclsh scripts/flat_results.tcl $$2 setup && \
	  scripts/expect_fail.sh '^FAIL flat_results hold cannot parse .*/ff_func_timing_check.txt$$' build/checks/flat_results_short.log \
	    tclsh scripts/flat_results.tcl $$3 hold && \
	  scripts/expect_fail.sh '^FAIL flat_results port_clocks cannot read .* is not in .*/ss_shift.log' build/checks/flat_results_stale.log \
	    tclsh scripts/flat_results.tcl $$4 port_clocks

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each level's views from its routed database under build/views, or those of
# the B0 stepping under build/b0/views with STEPPING=b0
STEPPING       ?= a0

views: flow
	$(MAKE) -f flow/Makefile views STEPPING=$(STEPPING)

# ----------------------------------------------------------------------------
# B0 stepping, an ECO on the routed A0 partition
# ----------------------------------------------------------------------------
# The B0 partition and the top's B0 stream, the ECO netlist proved against
# the patched RTL, and a partial sign-off of the ECO's layout and logic
B0_SIGNOFF_OUT ?= build/signoff/l1d_partition_b0.routed

# The top's B0 stream is written from the A0 top, so the ECO waits for the
# whole A0 flow rather than building the top beside it
b0-flow: flow
	$(MAKE) -f flow/Makefile b0

b0-equiv: b0-flow
	$(MAKE) -f flow/Makefile b0-equiv

b0-routed: b0-flow b0-sources
	$(SIGNOFF) run signoff/l1d_partition_b0.toml --only routing,slack,frozen -j $(THREADS) --out $(B0_SIGNOFF_OUT)

# CI's part of B0: the ECO's routing, slack and frozen items, and its cell
# count from that report
b0-ci: b0-routed
	$(MAKE) eco-cells B0_REPORT=$(B0_SIGNOFF_OUT)/report.json

# Cells that the ECO added or moved, at most the specification's 400, from
# the frozen check of the B0 partition's sign-off report; a miss passes only
# while signoff/pending lists it
ECO_CELL_LIMIT := 400
B0_REPORT      ?= build/signoff/l1d_partition_b0/report.json

eco-cells: eco-cells-bad
	@$(GATE) eco-cells tclsh scripts/check_eco_cells.tcl $(ECO_CELL_LIMIT) $(B0_REPORT)

# The count fails over the limit, and on a report that is missing, cut
# short or without its figures
eco-cells-bad: FORCE
	@set -- $$(tests/cases/bad_eco_cells.sh) && \
	  scripts/expect_fail.sh '^FAIL eco_cells .* over the limit' build/checks/eco_cells_over.log \
	    tclsh scripts/check_eco_cells.tcl $(ECO_CELL_LIMIT) $$1 && \
	  scripts/expect_fail.sh '^FAIL eco_cells cannot parse' build/checks/eco_cells_short.log \
	    tclsh scripts/check_eco_cells.tcl $(ECO_CELL_LIMIT) $$2 && \
	  scripts/expect_fail.sh '^FAIL eco_cells no cells_added figure' build/checks/eco_cells_figures.log \
	    tclsh scripts/check_eco_cells.tcl $(ECO_CELL_LIMIT) $$3 && \
	  scripts/expect_fail.sh '^FAIL eco_cells no report' build/checks/eco_cells_missing.log \
	    tclsh scripts/check_eco_cells.tcl $(ECO_CELL_LIMIT) $$4

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: bench mutants early checks equiv layout-sims routed flat-routed flat-routed-bad b0-equiv b0-ci b0-two-banks-ci

# The tests at BANKS = 2 on the B0 sources, once the B0 flow has written
# them, so that two makes never build that copy at once
b0-two-banks-ci: b0-ci
	$(MAKE) sim-b0-two-banks

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every level rebuilt to GDS. Then two chains side by side: the whole
# sign-off of the A0 partition, and the ECO on the routed A0 partition with
# its proof against the patched RTL and the whole sign-off of the B0
# partition. The two chains read the A0 databases and write apart. The
# tops' whole sign-off follows, A0 then B0, one at a time and after the
# partitions, so that each top's levels check reads its partition's
# verdict: a top's run took 33 GB, and two side by side were stopped by the
# kernel for want of memory. Last, every own script on the routed levels of
# A0, then of B0, the ECO's cell count, and the hand-off views of both
# steppings. Each step keeps its log under build/signoff/steps, and its
# result and last line go to the summary. A step that passes on a miss that
# signoff/pending lists is shown as MISS, and the summary ends with those
# steps. The target fails at the end if a step failed. The thread counts
# are fixed: 4 for a partition and 11 for a top.
SIGNOFF_JOBS_l1d_partition := 4
SIGNOFF_JOBS_lorgues_l1d   := 11
SIGNOFF_STEPS  := build/signoff/steps
SIGNOFF_SUMMARY := build/signoff/summary.txt
ROUTED_NETLISTS = $(foreach l,$(LEVELS),NETLIST_$(l)=build/$(l)/final.v)
B0_NETLISTS     = NETLIST_l1d_partition=build/b0/l1d_partition/final.v NETLIST_lorgues_l1d=build/lorgues_l1d/final.v \
                  PARTITION_CHAINS=build/b0/l1d_partition/logs/eco_place.log
B0_REPORTS      = $(foreach l,$(LEVELS),build/signoff/$(l)_b0/report.json)

# $(call signoff_step,NAME,COMMAND)
# A MISS shows its first GATE MISS line, since a later gate's line may be
# the last one
signoff_step   = { $(2); } > $(SIGNOFF_STEPS)/$(1).log 2>&1; status=$$?; \
                 result=$$([ $$status -eq 0 ] && echo PASS || echo FAIL); \
                 line="$$(grep -v '^make' $(SIGNOFF_STEPS)/$(1).log | tail -n 1)"; \
                 if [ $$status -eq 0 ] && grep -q '^GATE MISS' $(SIGNOFF_STEPS)/$(1).log; then \
                   result=MISS; line="$$(grep -m 1 '^GATE MISS' $(SIGNOFF_STEPS)/$(1).log)"; missed="$$missed $(1)"; \
                 fi; \
                 printf '%-28s %-5s %s\n' $(1) $$result "$$line" | tee -a $(SIGNOFF_SUMMARY); \
                 [ $$status -eq 0 ] || failed="$$failed $(1)"

signoff:
	@rm -rf $(SIGNOFF_STEPS) $(SIGNOFF_SUMMARY) && mkdir -p $(SIGNOFF_STEPS)
	@echo "sign-off of commit $$(git rev-parse --short HEAD), started $$(date -u '+%Y-%m-%d %H:%M UTC')" | tee $(SIGNOFF_SUMMARY); \
	failed=""; missed=""; \
	$(call signoff_step,flow,$(MAKE) flow); \
	{ failed=""; \
	  $(call signoff_step,signoff-l1d_partition,$(SIGNOFF) run signoff/l1d_partition.toml --record -j $(SIGNOFF_JOBS_l1d_partition)); \
	  echo "$$failed" > $(SIGNOFF_STEPS)/a0.failed; } & \
	{ failed=""; \
	  $(call signoff_step,b0-flow,$(MAKE) b0-flow b0-sources); \
	  $(call signoff_step,b0-equiv,$(MAKE) -f flow/Makefile b0-equiv); \
	  $(call signoff_step,signoff-l1d_partition_b0,$(SIGNOFF) run signoff/l1d_partition_b0.toml --record -j $(SIGNOFF_JOBS_l1d_partition)); \
	  echo "$$failed" > $(SIGNOFF_STEPS)/b0.failed; } & \
	wait; \
	failed="$$failed $$(cat $(SIGNOFF_STEPS)/a0.failed $(SIGNOFF_STEPS)/b0.failed 2>/dev/null || echo chains)"; \
	failed="$$(echo $$failed)"; \
	$(call signoff_step,signoff-lorgues_l1d,$(SIGNOFF) run signoff/lorgues_l1d.toml --record -j $(SIGNOFF_JOBS_lorgues_l1d)); \
	$(call signoff_step,signoff-lorgues_l1d_b0,$(SIGNOFF) run signoff/lorgues_l1d_b0.toml --record -j $(SIGNOFF_JOBS_lorgues_l1d)); \
	$(foreach l,$(LEVELS),$(call signoff_step,scan-sim-$(l),$(MAKE) scan-sim-$(l) $(ROUTED_NETLISTS));) \
	$(foreach l,$(LEVELS),$(call signoff_step,reset-sim-$(l),$(MAKE) reset-sim-$(l)-rtl reset-sim-$(l)-netlist $(ROUTED_NETLISTS));) \
	$(call signoff_step,flat-routed,$(MAKE) flat-routed); \
	$(call signoff_step,ir-sum,$(MAKE) ir-sum); \
	$(foreach l,$(LEVELS),$(call signoff_step,floorplan-$(l),$(GATE) $(l)-checks $(MAKE) -f flow/Makefile $(l)-checks);) \
	$(foreach l,$(LEVELS),$(call signoff_step,slvt-$(l),$(GATE) $(l)-slvt tclsh scripts/check_vt_share.tcl build/$(l)/final.def);) \
	$(call signoff_step,eco-cells,$(MAKE) eco-cells); \
	$(foreach l,$(LEVELS),$(call signoff_step,scan-sim-$(l)_b0,$(MAKE) scan-sim-$(l) $(B0_NETLISTS));) \
	$(foreach l,$(LEVELS),$(call signoff_step,reset-sim-$(l)_b0,$(MAKE) reset-sim-$(l)-netlist $(B0_NETLISTS));) \
	$(call signoff_step,flat-routed-b0,$(MAKE) flat-routed-b0); \
	$(call signoff_step,ir-sum-b0,$(MAKE) ir-sum IR_REPORTS="$(B0_REPORTS)"); \
	$(call signoff_step,slvt-l1d_partition_b0,$(GATE) l1d_partition_b0-slvt tclsh scripts/check_vt_share.tcl build/b0/l1d_partition/final.def); \
	$(call signoff_step,views,$(MAKE) views); \
	$(call signoff_step,views-b0,$(MAKE) views STEPPING=b0); \
	echo "ended $$(date -u '+%Y-%m-%d %H:%M UTC')" | tee -a $(SIGNOFF_SUMMARY); \
	[ -z "$$missed" ] || echo "misses (listed in signoff/pending, not signed off):$$missed" | tee -a $(SIGNOFF_SUMMARY); \
	[ -z "$$failed" ] || { echo "failed:$$failed" | tee -a $(SIGNOFF_SUMMARY); exit 1; }

# ----------------------------------------------------------------------------
# Protocol models, outside CI
# ----------------------------------------------------------------------------
model:
	$(MAKE) -C model

clean:
	rm -rf build/l1d_partition build/lorgues_l1d build/views build/signoff build/sim build/model

# ----------------------------------------------------------------------------
# B0 stepping, after the A0 rules so that those keep the default goal
# ----------------------------------------------------------------------------
include eco/b0.mk
