# PROTOCOL MODELS
# Needs rumur (Debian package rumur) and a C compiler. Runs outside CI.

MODEL_DIR := $(BUILD)/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS ?= 4

MODELS := scu_link scu_bank_pipeline scu_bank_pipeline_one_entry

# The finite store stream of the pipeline model ends idle, which is not a deadlock.
# Its liveness properties catch a bank that stops instead.
DEADLOCK_scu_link := stuttering
DEADLOCK_scu_bank_pipeline := stuck
DEADLOCK_scu_bank_pipeline_one_entry := stuck

# One entry on two lines with a six-group stream is the smallest size that fills
# GRP_INFLIGHT slots behind grp_ready, which the two-entry size cannot reach.
ONE_ENTRY_EDITS := -e 's/^  ENTRIES: 2;/  ENTRIES: 1;/' \
                   -e 's/^  LINES: 3;/  LINES: 2;/' \
                   -e 's/^  SLOTS: 5;/  SLOTS: 4;/' \
                   -e 's/^  GROUPS: 4;/  GROUPS: 6;/'

.PHONY: model model-check-tools
.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier
model: $(MODELS:%=$(MODEL_DIR)/%.pass)
	@for name in $(MODELS); do grep -H "states, " $(MODEL_DIR)/$$name.log; done

model-check-tools:
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found: install the Debian package rumur"; exit 1; }
	@command -v $(MODEL_CC) >/dev/null || { echo "$(MODEL_CC) not found"; exit 1; }

$(MODEL_DIR)/%.m: protocol/%.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/scu_bank_pipeline_one_entry.m: protocol/scu_bank_pipeline.m
	@mkdir -p $(MODEL_DIR)
	sed $(ONE_ENTRY_EDITS) $< > $@
	@test "$$(grep -c -e '^  ENTRIES: 1;' -e '^  LINES: 2;' -e '^  SLOTS: 4;' -e '^  GROUPS: 6;' $@)" = 4 \
	  || { echo "$@: size edits did not apply"; exit 1; }

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m | model-check-tools
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A verifier exits non-zero on an error, a failed liveness property or a deadlock.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier
	@rm -f $@
	$< > $(MODEL_DIR)/$*.log 2>&1 || { tail -n 60 $(MODEL_DIR)/$*.log; echo "$*: model check failed"; exit 1; }
	@grep -q "No error found" $(MODEL_DIR)/$*.log || { echo "$*: no result in $(MODEL_DIR)/$*.log"; exit 1; }
	@touch $@
