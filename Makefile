SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
RECORD ?=

include tools/tools.mk
-include mk/sim.mk
-include mk/model.mk
-include mk/flow.mk
-include mk/ci.mk
-include mk/check_sim.mk
-include mk/check_timing.mk
-include mk/tree_report.mk
-include mk/check_layout.mk
-include mk/check_views.mk
-include mk/handoff.mk
-include mk/eco.mk
-include mk/meco.mk
-include mk/pictures.mk

.PHONY: help
help:
	@echo "make test      checks run by CI"
	@echo "make model     protocol models"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"
	@echo "make checks    the project's own checks of the final layouts"
	@echo "make check-cases   each own check on its bad inputs, which must fail"
	@echo "make handoff   GDS, LEF, Liberty, netlist, SPEF and SDC of both levels"

# SIGN-OFF
# Both levels from the sources to GDS and both ECOs on the routed top, then
# the whole sign-off of the bank, the top and the two ECO revisions,
# which find the bank's run under $(BUILD)/signoff, then the project's own
# checks. Every step runs, and any failure fails the target.
# RECORD=--record writes the runs' figures into runs/signoff.csv.
.PHONY: signoff checks check-cases
signoff:
	$(MAKE) --no-print-directory final-scu_bank
	$(MAKE) --no-print-directory views-scu_bank final-scu
	$(MAKE) --no-print-directory final-scu_eco
	$(MAKE) --no-print-directory final-scu_meco meco-synth
	status=0; \
	signoff run signoff/scu_bank.toml $(RECORD) --out $(BUILD)/signoff/scu_bank || status=1; \
	signoff run signoff/scu.toml $(RECORD) --out $(BUILD)/signoff/scu || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(MAKE) --no-print-directory signoff-meco || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory checks-eco || status=1; \
	$(MAKE) --no-print-directory checks-meco || status=1; \
	$(MAKE) --no-print-directory check-cases || status=1; \
	exit $$status

# PROJECT CHECKS
# Each check prints its verdict as its last line, and the summary keeps
# those lines.
# $(call run_checks,CHECKS,MAKE SETTINGS,SUFFIX OF THE LOGS AND SUMMARY)
define run_checks
	@mkdir -p $(BUILD)/checks
	@rm -f $(BUILD)/checks/summary$(3).txt
	@status=0; \
	for check in $(1); do \
	    $(MAKE) --no-print-directory $$check $(2) > $(BUILD)/checks/$$check$(3).out 2>&1 || status=1; \
	    verdict=$$(grep -E '^[A-Z][A-Za-z_ -]* (PASS|FAIL)' $(BUILD)/checks/$$check$(3).out | tail -1); \
	    echo "$$check$(3): $${verdict:-no verdict, see $(BUILD)/checks/$$check$(3).out}" | tee -a $(BUILD)/checks/summary$(3).txt; \
	done; \
	exit $$status
endef

checks:
	$(call run_checks,$(SIGNOFF_CHECKS),,)

check-cases:
	@status=0; \
	for target in $(CHECK_CASES); do $(MAKE) --no-print-directory $$target || status=1; done; \
	exit $$status
