# ============================================================================
# Makefile : build and run the two protocol models
# ============================================================================
# Run from the repository root as 'make model'. Needs Debian's rumur.

OUT            := ../build/model
THREADS        := 4
MODELS         := l1d_messages l1d_pipeline

# The pipeline model may only stutter; every message state must progress
DEADLOCK_l1d_messages := stuck
DEADLOCK_l1d_pipeline := stuttering

.PHONY: all $(MODELS)

all: $(MODELS)

$(OUT)/%.c: %.m
	@mkdir -p $(OUT)
	rumur --pack-state off --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(OUT)/%: $(OUT)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODELS): %: $(OUT)/%
	$(OUT)/$* | tee $(OUT)/$*.log
