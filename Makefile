SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build

include tools/tools.mk
-include mk/sim.mk
-include mk/model.mk
-include mk/flow.mk
-include mk/ci.mk

.PHONY: help
help:
	@echo "make test      checks run by CI"
	@echo "make model     protocol models"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"

# SIGN-OFF
# Both levels from the sources to GDS, then the whole sign-off of the bank
# and of the top, which finds the bank's run under $(BUILD)/signoff
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory final-scu_bank final-scu
	status=0; \
	signoff run signoff/scu_bank.toml --out $(BUILD)/signoff/scu_bank || status=1; \
	signoff run signoff/scu.toml --out $(BUILD)/signoff/scu || status=1; \
	exit $$status
