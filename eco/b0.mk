# ============================================================================
# b0.mk : the B0 stepping's sources, patched into a copy
# ============================================================================

# The A0 sources stay as they are; B0 is the same tree with the patches of
# eco/ applied, under build/b0/src
B0_DIR         := build/b0
B0_SRC         := $(B0_DIR)/src
B0_PATCHES     := $(sort $(wildcard eco/b0_*.patch))

$(B0_SRC)/.patched: $(B0_PATCHES) $(shell find rtl tb -type f)
	@rm -rf $(B0_SRC)
	@mkdir -p $(B0_SRC)
	@cp -r rtl tb $(B0_SRC)/
	@for p in $(B0_PATCHES); do patch -s -p1 -d $(B0_SRC) < $$p || exit 1; done
	@touch $@

# The testbench's source list, pointed at the copy
$(B0_DIR)/sim.f: $(B0_SRC)/.patched
	sed -E 's#^(rtl|tb)/#$(B0_SRC)/\1/#' $(B0_SRC)/tb/sim.f > $@

b0-sources: $(B0_DIR)/sim.f

.PHONY: b0-sources

# ----------------------------------------------------------------------------
# The bench on the B0 sources: the runs of make sim, logs under build/b0/sim
# ----------------------------------------------------------------------------
B0_SIM_LOGS    := $(addprefix $(B0_DIR)/sim/,$(addsuffix .log,$(SIM_RUNS)))

sim-b0: $(B0_SIM_LOGS)
	@grep -h -E "^FIGURE|^BENCH" $^
	@! grep -L "^BENCH PASS" $^ | grep .

# Without the RTL patch the copy would hold the A0 arbiter
b0-rtl-patch:
	@test -f eco/b0_rtl.patch || { echo "FAIL eco/b0_rtl.patch is missing, so there is no B0 RTL to run"; exit 1; }

$(B0_DIR)/sim/%.log: SIM_FILES := $(B0_DIR)/sim.f
$(B0_DIR)/sim/%.log: $(B0_DIR)/sim.f FORCE | b0-rtl-patch
	@mkdir -p $(@D)
	-@$(call run_sim,$(subst +, +,+$*),$@)

# ----------------------------------------------------------------------------
# The tests with bounds for BANKS = 2
# ----------------------------------------------------------------------------
# The top passes its BANKS to the spine, and the partitions have their own,
# which must equal it. This copy sets both defaults to 2, so that the
# arbiter's two-phase branch runs and the RSLOT waits for the owner's
# two-cycle remote read, and the testbench's BANKS with them. The starvation
# test, the latency test (remote hit 13 cycles, local hit 10) and the remote
# test run with +banks=2, which the testbench holds to its BANKS.
B0_TWO_BANKS   := $(B0_DIR)/two_banks
TWO_BANKS_TESTS := starvation latency remote

$(B0_TWO_BANKS)/sim.f: $(B0_SRC)/.patched
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r $(B0_SRC) $(@D)/src
	@for file in $(@D)/src/rtl/top/lorgues_l1d.sv $(@D)/src/rtl/partition/l1d_partition.sv \
	             $(@D)/src/tb/l1d_reference.sv; do \
	  sed -i -E 's/^  (parameter|localparam) int BANKS = 4(;?)$$/  \1 int BANKS = 2\2/' $$file; \
	  grep -q -E '^  (parameter|localparam) int BANKS = 2;?$$' $$file || \
	    { echo "FAIL the BANKS of $$file was not set to 2"; exit 1; }; \
	done
	sed -E 's#^(rtl|tb)/#$(@D)/src/\1/#' $(@D)/src/tb/sim.f > $@

sim-b0-two-banks: SIM_FILES := $(B0_TWO_BANKS)/sim.f
sim-b0-two-banks: $(B0_TWO_BANKS)/sim.f | b0-rtl-patch
	-@$(foreach t,$(TWO_BANKS_TESTS),$(call run_sim,+test=$(t) +banks=2,$(B0_TWO_BANKS)/$(t).log);)
	@grep -h -E "^FIGURE|^BENCH" $(addprefix $(B0_TWO_BANKS)/,$(addsuffix .log,$(TWO_BANKS_TESTS)))
	@! grep -L "^BENCH PASS" $(addprefix $(B0_TWO_BANKS)/,$(addsuffix .log,$(TWO_BANKS_TESTS))) | grep .

.PHONY: sim-b0-two-banks

# ----------------------------------------------------------------------------
# The B0 testbench on the A0 RTL
# ----------------------------------------------------------------------------
# The starvation test passes with +stepping=a0 and must fail on the B0 wait
# bound without it. The arbiter assertions stay out of this list, because
# they bind to the B0 age count.
B0_ON_A0       := $(B0_DIR)/on_a0

$(B0_ON_A0)/sim.f: eco/b0_tb.patch $(shell find rtl tb -type f)
	@rm -rf $(@D)
	@mkdir -p $(@D)/src
	@cp -r rtl tb $(@D)/src/
	@patch -s -p1 -d $(@D)/src < eco/b0_tb.patch
	sed -E -e '/bank_arbiter_checks/d' -e 's#^(rtl|tb)/#$(@D)/src/\1/#' $(@D)/src/tb/sim.f > $@

sim-b0-bad: SIM_FILES := $(B0_ON_A0)/sim.f
sim-b0-bad: $(B0_ON_A0)/sim.f
	@$(call run_sim,+test=starvation +stepping=a0,$(B0_ON_A0)/a0.log) || { echo "FAIL see $(B0_ON_A0)/a0.log"; exit 1; }
	@grep -h "^FIGURE" $(B0_ON_A0)/a0.log
	@scripts/expect_fail.sh 'waited [0-9]+ cycles at the banks, bound' $(B0_ON_A0)/b0.log \
	  sh -c '$(call run_sim,+test=starvation,/dev/stdout)'

.PHONY: sim-b0 b0-rtl-patch sim-b0-bad
