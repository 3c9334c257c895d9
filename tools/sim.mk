# ============================================================================
# sim.mk : the simulator and its command line
# ============================================================================

SIM            := poppy
SIM_TOP        := lorgues_l1d_tb
SIM_FILES      := tb/sim.f
SIM_PERIOD     := 0.7407

# $(call run_sim,PLUSARGS,LOG): one testbench run, four-state, from the root
run_sim        = $(SIM) sim -f $(SIM_FILES) --top $(SIM_TOP) --seed 1 $(1) +period_ns=$(SIM_PERIOD) > $(2) 2>&1

# $(call gate_sim,FILELIST,TOP): a netlist run from X, with the cell models
# and without their timing
gate_sim       = $(SIM) sim -nospecify --seed 1 -f $(1) --top $(2)

# $(call rtl_sim,FILELIST,TOP): a short four-state run of the RTL
rtl_sim        = $(SIM) sim --seed 1 -f $(1) --top $(2)
