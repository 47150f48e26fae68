# GATE-LEVEL SIMULATION OF THE FINAL NETLISTS
# Scan shift through every chain, and known control outputs after reset, on
# the routed netlists in $(FLOW_BUILD). The checks only read the netlists and
# never start the flow, so a level that is not built fails its check.
FLOW_BUILD ?= $(BUILD)
CHECK_SIM_BUILD ?= $(BUILD)/checks/sim
CHECK_SIM_TIMEOUT ?= 1800
PYTHON ?= python3

SIM_CHECKS := check-scan-scu_bank check-scan-scu check-xprop-scu_bank check-xprop-scu
SIGNOFF_CHECKS += $(SIM_CHECKS)
CHECK_CASES += check-cases-sim

.PHONY: $(SIM_CHECKS) check-cases-sim

GATE_BANK = $(FLOW_BUILD)/scu_bank/final/scu_bank.v
GATE_TOP ?= $(FLOW_BUILD)/scu/final/scu.v
SCAN_WORK_scu ?= $(CHECK_SIM_BUILD)/scan_scu
# Flops that an ECO added to the top's chains
SCAN_ADDED ?=
XPROP_WORK_scu ?= $(CHECK_SIM_BUILD)/xprop_scu

# CELL MODELS
# The kit's models are RVT only, so the LVT and SLVT cells get copies under
# their own names. Flop outputs get a 10 ps delay, because the clock buffers
# have none and a flop's new output could otherwise reach the next flop in
# the same time step, ahead of that flop's clock edge.
SIM_KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
CHECK_SIM_CELLS = $(CHECK_SIM_BUILD)/cells.v

$(CHECK_SIM_CELLS): $(SIM_KIT_MODELS)
	@mkdir -p $(@D)
	@test -n "$(SIM_KIT_MODELS)" || { echo "no cell models in $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	@for flavour in R L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.01) (\2, \3);/' $(SIM_KIT_MODELS); \
	done > $@.tmp && mv $@.tmp $@

# $(call sim_verdict,NAME,LEVEL,LOG,STATUS,PREFIX,FIGURES)
# Passes when the run exited 0 and its last verdict line is PREFIX PASS. A
# run without a verdict, a crash or a time-out fails.
define sim_verdict
verdict=$$(grep '^$(5) ' $(3) | tail -1); \
	if [ $(4) -eq 0 ] && [ "$${verdict#$(5) PASS}" != "$$verdict" ]; then \
	    echo "$(1) PASS $(2): $${verdict#$(5) PASS: }$(6)"; \
	else \
	    [ -n "$$verdict" ] || tail -20 $(3); \
	    [ $(4) -ne 124 ] || verdict="timed out after $(CHECK_SIM_TIMEOUT) s"; \
	    verdict=$${verdict#$(5) FAIL: }; \
	    echo "$(1) FAIL $(2): $${verdict:-no verdict, exit status $(4)}, see $(3)"; exit 1; \
	fi
endef

# SCAN SHIFT
# $(call scan_check,LEVEL,NETLIST,BANK NETLIST,WORK), in shell words. The
# chains are traced in the netlist first, and the shift testbench reads
# their lengths, inversions and clocks from the header written there.
define scan_check
level=$(1); netlist=$(2); bank=$(3); work=$(4); \
	mkdir -p $$work; \
	$(PYTHON) scripts/scan_chains.py --top $$level --netlist $$netlist --config flow/$$level/config.mk \
	    $${bank:+--bank-netlist $$bank --bank-config flow/scu_bank/config.mk} --cells $(SIM_KIT_MODELS) \
	    $(foreach pattern,$(SCAN_ADDED),--added '$(pattern)') \
	    --header $$work/scan_chains.svh --report $$work/scan_chains.rpt > $$work/chains.log 2>&1; status=$$?; \
	sed -n '/^chain/,/^CHAINS/p' $$work/chains.log; \
	chains=$$(grep '^CHAINS ' $$work/chains.log | tail -1); \
	if [ $$status -ne 0 ] || [ "$${chains#CHAINS $$level PASS}" = "$$chains" ]; then \
	    if [ -z "$$chains" ]; then \
	        tail -20 $$work/chains.log; \
	        echo "SCAN FAIL $$level: no chain report, exit status $$status, see $$work/chains.log"; \
	    else \
	        echo "SCAN FAIL $$level: the chains in the netlist do not follow the stitching, see $$work/scan_chains.rpt"; \
	    fi; \
	    exit 1; \
	fi; \
	timeout $(CHECK_SIM_TIMEOUT) $(call SIM_GATE,$${level}_scan_tb,$(CHECK_SIM_CELLS)) +incdir+$$work \
	    $$bank $$netlist models/fakeregfile_64x64.sv tb/scan_shift.sv tb/$${level}_scan_tb.sv \
	    > $$work/shift.log 2>&1; status=$$?; \
	grep '^FAIL\|^SHIFT' $$work/shift.log; \
	$(call sim_verdict,SCAN,$$level,$$work/shift.log,$$status,SHIFT,; $${chains#CHAINS $$level PASS: })
endef

check-scan-scu_bank: $(CHECK_SIM_CELLS)
	@$(call scan_check,scu_bank,$(GATE_BANK),,$(CHECK_SIM_BUILD)/scan_scu_bank)

check-scan-scu: $(CHECK_SIM_CELLS)
	@$(call scan_check,scu,$(GATE_TOP),$(GATE_BANK),$(SCAN_WORK_scu))

# CONTROL OUTPUTS AFTER RESET
# $(call xprop_check,LEVEL,NETLIST,BANK NETLIST,WORK), in shell words
define xprop_check
level=$(1); netlist=$(2); bank=$(3); work=$(4); \
	mkdir -p $$work; \
	timeout $(CHECK_SIM_TIMEOUT) $(call SIM_GATE,$${level}_xprop_tb,$(CHECK_SIM_CELLS)) \
	    $$bank $$netlist models/fakeregfile_64x64.sv tb/$${level}_xprop_tb.sv \
	    > $$work/outputs.log 2>&1; status=$$?; \
	grep '^FAIL\|known at\|unknown at the first\|first high' $$work/outputs.log; \
	$(call sim_verdict,XPROP,$$level,$$work/outputs.log,$$status,OUTPUTS,)
endef

check-xprop-scu_bank: $(CHECK_SIM_CELLS)
	@$(call xprop_check,scu_bank,$(GATE_BANK),,$(CHECK_SIM_BUILD)/xprop_scu_bank)

check-xprop-scu: $(CHECK_SIM_CELLS)
	@$(call xprop_check,scu,$(GATE_TOP),$(GATE_BANK),$(XPROP_WORK_scu))

# BAD INPUTS
# A case is a sed or Python script named CHECK_LEVEL_*.sed or .py (CHECK
# scan or xprop) that patches a copy of that level's final netlist, the
# Python one from its input to its output. Its first line gives the message
# that the check must fail with. A case whose patch changes nothing fails,
# so that a netlist written differently cannot hide it.
SIM_CASES = $(sort $(wildcard $(foreach check,scan xprop,$(foreach type,sed py,tests/cases/$(check)_*.$(type)))))

check-cases-sim: $(CHECK_SIM_CELLS)
	@test -n "$(SIM_CASES)" || { echo "no cases in tests/cases"; exit 1; }
	@failed=0; caught=0; \
	for case in $(SIM_CASES); do \
	    name=$$(basename $${case%.*}); check=$${name%%_*}; rest=$${name#*_}; \
	    case $$rest in scu_bank_*) level=scu_bank ;; scu_*) level=scu ;; *) level= ;; esac; \
	    expected=$$(head -1 $$case | sed -n 's/^# expect: //p'); \
	    if [ -z "$$level" ] || [ -z "$$expected" ]; then echo "FAIL $$name: no level in the name or no expected message"; failed=1; continue; fi; \
	    work=$(CHECK_SIM_BUILD)/cases/$$name; mkdir -p $$work; \
	    original=$(FLOW_BUILD)/$$level/final/$$level.v; patched=$$work/$$level.v; \
	    if [ $${case##*.} = py ]; then patch="$(PYTHON) $$case"; else patch="sed -f $$case"; fi; \
	    if ! $$patch < $$original > $$patched || cmp -s $$original $$patched; then \
	        echo "FAIL $$name: the patch does not apply to $$original"; failed=1; continue; \
	    fi; \
	    if [ $$level = scu ]; then bank=$(GATE_BANK); else bank=; fi; \
	    start=$$(date +%s); \
	    case $$check in \
	        scan) ( $(call scan_check,$$level,$$patched,$$bank,$$work) ) > $$work/check.log 2>&1 ;; \
	        xprop) ( $(call xprop_check,$$level,$$patched,$$bank,$$work) ) > $$work/check.log 2>&1 ;; \
	        *) echo "FAIL $$name: unknown check $$check"; failed=1; continue ;; \
	    esac; \
	    status=$$?; seconds=$$(( $$(date +%s) - start )); \
	    if [ $$status -eq 0 ]; then \
	        echo "FAIL $$name: the check passed"; failed=1; \
	    elif grep -qF -- "$$expected" $$work/check.log && tail -1 $$work/check.log | grep -q ' FAIL '; then \
	        echo "pass $$name ($$seconds s): $$(grep -m1 -F -- "$$expected" $$work/check.log)"; caught=$$((caught + 1)); \
	        echo "    $$(tail -1 $$work/check.log)"; \
	    else \
	        echo "FAIL $$name: no failure matching '$$expected', see $$work/check.log"; tail -5 $$work/check.log; failed=1; \
	    fi; \
	done; \
	verdict="$$caught of $(words $(SIM_CASES)) bad netlists fail their check with the expected message"; \
	if [ $$failed -eq 0 ]; then echo "SIMCASES PASS: $$verdict"; else echo "SIMCASES FAIL: $$verdict"; fi; \
	exit $$failed
