# CONTINUOUS INTEGRATION
# make test runs every step in order and stops at the first failure. The
# flow runs in its own folder; CI_FLOW_BUILD=build holds the checks to the
# main build instead.
CI_BUILD ?= $(BUILD)/ci
CI_FLOW_BUILD ?= $(CI_BUILD)
CI_FLOW = $(MAKE) --no-print-directory FLOW_BUILD=$(CI_FLOW_BUILD)
CI_BANK = $(CI_FLOW_BUILD)/scu_bank
CI_TOP = $(CI_FLOW_BUILD)/scu
CI_LAYOUT_TOOL = $(PNR) $(PNR_OPTIONS)

.PHONY: test signoff-lock signoff-bench place-check-scu_bank equiv-scu_bank early-scu_bank early-scu \
    check-floorplan-scu_bank check-floorplan-cases

test:
	$(MAKE) --no-print-directory signoff-lock
	$(MAKE) --no-print-directory signoff-bench
	$(MAKE) --no-print-directory sim
	$(MAKE) --no-print-directory place-check-scu_bank
	$(MAKE) --no-print-directory equiv-scu_bank
	$(MAKE) --no-print-directory early-scu_bank
	$(MAKE) --no-print-directory early-scu
	$(MAKE) --no-print-directory check-floorplan-scu_bank
	$(MAKE) --no-print-directory check-floorplan-cases
	@echo "make test: every step passed"

# SIGN-OFF ON THE SOURCES
signoff-lock:
	signoff lock

signoff-bench:
	signoff run signoff/scu_bank.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/signoff/scu_bank.bench
	signoff run signoff/scu.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/signoff/scu.bench

# BANK THROUGH PLACEMENT
# The placed bank must have every endpoint constrained, every query of its
# constraints matching, legal macros and every supply pin on the grid, in
# both modes.
place-check-scu_bank:
	$(CI_FLOW) place-scu_bank
	@mkdir -p $(CI_BUILD)/checks
	@for mode in func shift; do \
	    log=$(CI_BUILD)/checks/placement_scu_bank_$$mode.log; \
	    CHECK_DEF=$(CI_BANK)/place/placed.def CHECK_SDC=constraints/scu_bank_$$mode.sdc \
	    CHECK_TECHNOLOGY=$(CI_BANK)/technology/technology.mk \
	    $(CI_LAYOUT_TOOL) scripts/check_placement.tcl > $$log 2>&1; status=$$?; \
	    grep '^pass\|^FAIL\|^PLACEMENT' $$log; \
	    [ $$status -eq 0 ] && grep -q '^PLACEMENT PASS' $$log || { tail -40 $$log; exit 1; }; \
	done

# EQUIVALENCE OF THE PLACED BANK TO THE RTL
equiv-scu_bank:
	$(CI_FLOW) place-scu_bank
	$(EQUIV_PROVE) top=scu_bank files=$(RTL_FILE_LIST) netlist=$(CI_BANK)/place/placed.v \
	    technology=$(CI_BANK)/technology/technology.mk work=$(CI_BUILD)/equiv/scu_bank \
	    clocks=clk_core parameters=$(BANK_PARAMETERS) budget=$(EQUIV_BUDGET_S) $(EQUIV_SCAN_OPTIONS)

# EARLY SIGN-OFF
# The bank on its placed layout, and the top on its early synthesis, which
# reads the placed bank's early views as the sign-off here does
early-scu_bank:
	$(CI_FLOW) place-scu_bank
	signoff run signoff/scu_bank.toml -D build=$(CI_FLOW_BUILD) --early $(CI_BANK)/place/placed.def \
	    --out $(CI_BUILD)/signoff/scu_bank.early

early-scu:
	$(CI_FLOW) early-synth-scu
	signoff run signoff/scu.toml -D build=$(CI_FLOW_BUILD) -D bank_views=$(CI_BANK)/early_views \
	    --early $(CI_TOP)/early_synth/netlist.v \
	    --out $(CI_BUILD)/signoff/scu.early

# FLOORPLAN AND SCAN TARGETS
check-floorplan-scu_bank:
	$(CI_FLOW) place-scu_bank
	@mkdir -p $(CI_BUILD)/checks
	@log=$(CI_BUILD)/checks/floorplan_scu_bank.log; \
	CHECK_DEF=$(CI_BANK)/place/placed.def CHECK_CONFIG=flow/scu_bank/config.mk \
	CHECK_TECHNOLOGY=$(CI_BANK)/technology/technology.mk \
	$(CI_LAYOUT_TOOL) scripts/check_floorplan.tcl > $$log 2>&1; status=$$?; \
	grep '^pass\|^FAIL\|^FLOORPLAN\|^  chain' $$log; \
	[ $$status -eq 0 ] && grep -q '^FLOORPLAN PASS' $$log || { tail -20 $$log; exit 1; }

# Each bad case must fail with the message on its first line, and the good
# case must pass, so that each bad case shows one fault. A case is a DEF and
# the flow settings it is checked against.
FLOORPLAN_GOOD = tests/cases/floorplan_good.def:tests/cases/floorplan_good.mk
FLOORPLAN_BAD = $(foreach def,$(wildcard tests/cases/floorplan_bad_*.def),$(def):tests/cases/floorplan_good.mk) \
    $(foreach settings,$(wildcard tests/cases/floorplan_bad_*.mk),tests/cases/floorplan_good.def:$(settings))

check-floorplan-cases:
	$(CI_FLOW) $(CI_BANK)/technology/technology.mk
	@mkdir -p $(CI_BUILD)/checks/cases
	@failed=0; \
	for pair in $(FLOORPLAN_GOOD) $(FLOORPLAN_BAD); do \
	    def=$${pair%%:*}; settings=$${pair##*:}; \
	    expected=$$(head -qn1 $$def $$settings | sed -n 's/^# expect: //p'); \
	    name=$$(basename $$def .def)+$$(basename $$settings .mk); \
	    log=$(CI_BUILD)/checks/cases/$$name.log; \
	    CHECK_DEF=$$def CHECK_CONFIG=$$settings CHECK_TECHNOLOGY=$(CI_BANK)/technology/technology.mk \
	    $(CI_LAYOUT_TOOL) scripts/check_floorplan.tcl > $$log 2>&1; status=$$?; \
	    if [ -z "$$expected" ]; then \
	        if [ $$status -eq 0 ] && grep -q '^FLOORPLAN PASS' $$log; then echo "pass $$name"; \
	        else echo "FAIL $$name: the good case fails"; failed=1; fi; \
	    elif [ $$status -eq 0 ]; then \
	        echo "FAIL $$name: passed"; failed=1; \
	    elif grep '^FAIL ' $$log | grep -qF "$$expected"; then \
	        echo "pass $$name: $$(grep '^FAIL ' $$log | grep -m1 -F "$$expected")"; \
	    else \
	        echo "FAIL $$name: no failure matching '$$expected'"; failed=1; \
	    fi; \
	done; \
	exit $$failed
