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
