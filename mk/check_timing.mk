# TIMING CHECKS OF THE FINAL LAYOUTS
# Read the routed levels in $(FLOW_BUILD) and never start the flow, so a
# level that is not built fails its check.
FLOW_BUILD ?= $(BUILD)
CHECK_TIMING_BUILD ?= $(BUILD)/checks_timing
CHECK_TIMING_TOOL = $(PNR) $(PNR_OPTIONS)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# The flow's wire estimates, which the constraints behind the tree read
export SET_RC_TCL = $(abspath flow/common/layer_rc.tcl)

TIMING_CHECKS := check-extraction-scu_bank check-extraction-scu check-rc-scu_bank check-rc-scu check-flat-timing check-port-clock-scu_bank check-port-clock-scu
SIGNOFF_CHECKS += $(TIMING_CHECKS)
CHECK_CASES += check-cases-timing

.PHONY: $(TIMING_CHECKS) check-cases-timing

# The final layouts that the checks read. The single-lane ECO's checks point
# the top's at the ECO revision.
FINAL_scu_bank ?= $(FLOW_BUILD)/scu_bank/final
FINAL_scu ?= $(FLOW_BUILD)/scu/final
PORT_LOG_scu ?= $(CHECK_TIMING_BUILD)/port_clock_scu

# $(call tech,LEVEL,VARIABLE)
tech = $$(sed -n "s/^$(2) := //p" $(FLOW_BUILD)/$(1)/technology/technology.mk)

# Liberty of a level at a corner (slow or fast), with the bank's view at the top
timing_libs_scu_bank = $(call tech,scu_bank,TECH_LIBS_$(1)) $(call tech,scu_bank,TECH_SRAM_LIB)
timing_libs_scu = $(call tech,scu,TECH_LIBS_$(1)) $(call tech,scu,TECH_SRAM_LIB) \
    $(FLOW_BUILD)/scu_bank/views/scu_bank_$(2).lib

# $(call timing_verdict,LOG,STATUS,NAME)
# Ends on the script's verdict line. A run without a PASS verdict fails, and
# a run that ends without one says so.
define timing_verdict
verdict=$$(grep -E '^$(3) (PASS|FAIL):' $(1) | tail -1); \
if [ -z "$$verdict" ]; then tail -20 $(1); verdict="$(3) FAIL: no verdict, exit status $(2), see $(1)"; fi; \
echo "$$verdict"; \
[ $(2) -eq 0 ] && echo "$$verdict" | grep -q '^$(3) PASS:'
endef

# EXTRACTION AGAINST THE SIGN-OFF'S
# The flow's extraction, which the views, the project's checks and the
# hand-off read, against the sign-off's extraction of the same layout, at the
# slow corner in functional mode. The sign-off must have run at the level.
SIGNOFF_SPEF = $(BUILD)/signoff/$(1)/parasitics/SS.spef
EXTRACTION_REFERENCE_scu ?= $(call SIGNOFF_SPEF,scu)
EXTRACTION_LOG_scu ?= $(CHECK_TIMING_BUILD)/extraction_scu.log

# $(call extraction_check,LEVEL,SPEF,REFERENCE,LOG)
define extraction_check
	@mkdir -p $(dir $(4))
	@CHECK_LEVEL=$(1) CHECK_DB=$(FINAL_$(1))/$(1).odb CHECK_SPEF=$(2) CHECK_REFERENCE_SPEF=$(3) \
	LEVEL_SDC=constraints/$(1)_func.sdc CHECK_LIBS="$(call timing_libs_$(1),SLOW,slow)" \
	$(CHECK_TIMING_TOOL) scripts/compare_extraction.tcl > $(4) 2>&1; status=$$?; \
	grep -E '^(flow|sign-off|wire|per-net)' $(4); \
	$(call timing_verdict,$(4),$$status,EXTRACTION $(1))
endef

check-extraction-scu_bank:
	$(call extraction_check,scu_bank,$(FLOW_BUILD)/scu_bank/final/scu_bank.spef,$(call SIGNOFF_SPEF,scu_bank),$(CHECK_TIMING_BUILD)/extraction_scu_bank.log)

check-extraction-scu:
	$(call extraction_check,scu,$(FINAL_scu)/scu.spef,$(EXTRACTION_REFERENCE_scu),$(EXTRACTION_LOG_scu))

# RC CORRELATION
# The route stage's estimate, which its repairs acted on, against the
# extraction of the routed level, at the slow corner in functional mode. The
# single values on the placement and the layer table on a global route of the
# check's own are printed beside it, with what the clock nets' estimate
# costs. RC_SPEF picks another extraction and RC_ESTIMATE a file of wire
# settings to try on the placement and the check's own route.
RC_SPEF_scu_bank ?= $(FLOW_BUILD)/scu_bank/final/scu_bank.spef
RC_SPEF_scu ?= $(FLOW_BUILD)/scu/final/scu.spef
RC_ESTIMATE ?=

# The global route of the check takes the level's routing layers
# $(call route_layers,LEVEL)
route_layers = MIN_CLK_ROUTING_LAYER=M4 \
    MIN_ROUTING_LAYER=$$(sed -n 's/^export MIN_ROUTING_LAYER = //p' flow/$(1)/config.mk) \
    MAX_ROUTING_LAYER=$$(sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/$(1)/config.mk)

# The route stage's outputs, with its estimate at the slow corner
# $(call route_stage,LEVEL,ROUTE_SPEF)
route_stage = CHECK_ROUTE_SPEF=$(2) CHECK_ROUTE_NETS=$(FLOW_BUILD)/$(1)/route/global_route_nets.tsv \
    CHECK_ROUTE_REPORT=$(FLOW_BUILD)/$(1)/route/global_route.rpt
ROUTE_SPEF = $(FLOW_BUILD)/$(1)/route/global_route_slow.spef

# $(call rc_check,LEVEL,SPEF,ESTIMATE,SDC,LOG,ROUTE_SPEF)
define rc_check
	@mkdir -p $(dir $(5))
	@python3 scripts/clock_spef.py $(FLOW_BUILD)/$(1)/final/$(1).def $(2) $(basename $(5))_clock.spef > $(5) 2>&1 \
	&& CHECK_LEVEL=$(1) CHECK_DB=$(FLOW_BUILD)/$(1)/final/$(1).odb CHECK_SPEF=$(2) CHECK_LAYER_RC=$(3) \
	CHECK_CLOCK_SPEF=$(basename $(5))_clock.spef $(call route_stage,$(1),$(6)) \
	LEVEL_SDC=$(4) PLATFORM_DIR=$(PLATFORM_DIR) CHECK_LIBS="$(call timing_libs_$(1),SLOW,slow)" $(call route_layers,$(1)) \
	$(CHECK_TIMING_TOOL) scripts/rc_correlation.tcl >> $(5) 2>&1; status=$$?; \
	grep -E '^(nets|wire|per-net|worst|not judged|estimates)' $(5); \
	$(call timing_verdict,$(5),$$status,RC CORRELATION $(1))
endef

check-rc-scu_bank:
	$(call rc_check,scu_bank,$(RC_SPEF_scu_bank),$(RC_ESTIMATE),constraints/scu_bank_func.sdc,$(CHECK_TIMING_BUILD)/rc_scu_bank.log,$(call ROUTE_SPEF,scu_bank))

check-rc-scu:
	$(call rc_check,scu,$(RC_SPEF_scu),$(RC_ESTIMATE),constraints/scu_func.sdc,$(CHECK_TIMING_BUILD)/rc_scu.log,$(call ROUTE_SPEF,scu))

# FLAT TIMING ACROSS THE HIERARCHY
# The top's netlist and wires with the bank's in each of u_bank0..u_bank3,
# one session for each corner and mode
FLAT_CORNERS := SS:slow FF:fast
FLAT_MODES := func shift
FLAT_SDC_func ?= constraints/scu_func.sdc
FLAT_SDC_shift ?= constraints/scu_shift.sdc
FLAT_REFERENCE ?= $(BUILD)/signoff/scu/report.json
FLAT_LOG ?= $(CHECK_TIMING_BUILD)/flat

# $(call flat_session,CORNER,ROLE,MODE,SDC,LOG,REPORTS)
define flat_session
CHECK_MODE=$(3) CHECK_CORNER=$(1) CHECK_SDC=$(4) CHECK_OUTPUT=$(6) \
CHECK_TOP_NETLIST=$(FINAL_scu)/scu.v CHECK_TOP_SPEF=$(FINAL_scu)/scu.spef \
CHECK_BANK_NETLIST=$(FLOW_BUILD)/scu_bank/final/scu_bank.v CHECK_BANK_SPEF=$(FLOW_BUILD)/scu_bank/final/scu_bank.spef \
CHECK_TECH_LEF="$(call tech,scu,TECH_LEF)" CHECK_LEFS="$(call tech,scu,TECH_CELL_LEFS) $(call tech,scu,TECH_SRAM_LEF)" \
CHECK_LIBS="$(call tech,scu,TECH_LIBS_$(2)) $(call tech,scu,TECH_SRAM_LIB)" \
$(CHECK_TIMING_TOOL) scripts/flat_timing.tcl > $(5) 2>&1
endef

check-flat-timing:
	@mkdir -p $(CHECK_TIMING_BUILD)
	@failed=0; summary=""; \
	for pair in $(FLAT_CORNERS); do \
	    corner=$${pair%%:*}; role=$${pair##*:}; \
	    for mode in $(FLAT_MODES); do \
	        log=$(FLAT_LOG)_$${mode}_$$corner.log; \
	        case $$mode in func) sdc=$(FLAT_SDC_func);; shift) sdc=$(FLAT_SDC_shift);; esac; \
	        $(call flat_session,$$corner,$${role^^},$$mode,$$sdc,$$log,$(FLAT_LOG)_$${mode}_$$corner); status=$$?; \
	        grep -E '^(port budgets|across|unannotated)' $$log; \
	        verdict=$$(grep -E '^FLAT TIMING .* (PASS|FAIL)' $$log | tail -1); \
	        if [ -z "$$verdict" ]; then tail -20 $$log; verdict="FLAT TIMING $$mode $$corner FAIL: no verdict, exit status $$status"; fi; \
	        echo "$$verdict"; \
	        if [ $$status -ne 0 ] || ! echo "$$verdict" | grep -q ' PASS:'; then failed=1; fi; \
	        if [ -f $(FLAT_REFERENCE) ]; then \
	            python3 -c 'import json, re, sys; \
	                figures = json.load(open(sys.argv[1]))["figures"]; \
	                flat = dict(re.findall(r"(setup|hold) (-?[0-9.]+) ps", sys.argv[4])); \
	                print("  top sign-off " + ", ".join("%s %.1f ps, flat %+.1f ps" % (side, 1000 * figures["%s_slack_%s_%s_ns" % (side, sys.argv[2], sys.argv[3])], float(flat[side]) - 1000 * figures["%s_slack_%s_%s_ns" % (side, sys.argv[2], sys.argv[3])]) for side in ("setup", "hold")))' \
	                $(FLAT_REFERENCE) $$mode $$corner "$$verdict" || failed=1; \
	        fi; \
	        summary="$$summary $$(echo "$$verdict" | sed -n 's/^FLAT TIMING \([a-z]* [A-Z]*\) [A-Z]*: setup \(-\?[0-9.]*\) ps, hold \(-\?[0-9.]*\) ps.*/\1 \2\/\3/p')"; \
	    done; \
	done; \
	[ -f $(FLAT_REFERENCE) ] || echo "no top sign-off report at $(FLAT_REFERENCE) to compare with"; \
	if [ $$failed -eq 0 ]; then echo "FLAT TIMING PASS: setup/hold ps$$summary (limit 0)"; \
	else echo "FLAT TIMING FAIL: setup/hold ps$$summary (limit 0)"; exit 1; fi

# PORT REGISTER CLOCKS
# Clock arrival at the registers on port paths, in functional mode at the
# slow and the fast corner. The top also reports each bank's clock pin and
# the bank's own port registers behind it, read from the bank's check.
PORT_CORNERS := SS:slow FF:fast
PORT_SDC_scu_bank ?= constraints/scu_bank_func.sdc
PORT_SDC_scu ?= constraints/scu_func.sdc
PORT_VIEW_scu_bank :=
PORT_VIEW_scu = $(FLOW_BUILD)/scu_bank/views/scu_bank_$$role.lib

# $(call port_check,LEVEL,LOG_PREFIX)
define port_check
	@mkdir -p $(CHECK_TIMING_BUILD)
	@failed=0; summary=""; \
	for pair in $(PORT_CORNERS); do \
	    corner=$${pair%%:*}; role=$${pair##*:}; \
	    log=$(2)_$$corner.log; \
	    bank_mean=$$(sed -n 's/^clk_core: [0-9]* port registers, .* mean \([0-9.]*\) ps.*/\1/p' $(CHECK_TIMING_BUILD)/port_clock_scu_bank_$$corner.log 2>/dev/null); \
	    CHECK_LEVEL=$(1) CHECK_CORNER=$$corner CHECK_DB=$(FINAL_$(1))/$(1).odb \
	    CHECK_SPEF=$(FINAL_$(1))/$(1).spef CHECK_SDC=$(PORT_SDC_$(1)) \
	    CHECK_BANK_VIEW=$(PORT_VIEW_$(1)) CHECK_BANK_PORT_MEAN=$$bank_mean \
	    CHECK_LIBS="$(call timing_libs_$(1),$${role^^},$$role)" \
	    $(CHECK_TIMING_TOOL) scripts/port_clock.tcl > $$log 2>&1; status=$$?; \
	    grep -E '^(clk_core|cfg_clk|u_bank)' $$log; \
	    verdict=$$(grep -E '^PORT CLOCK .* (PASS|FAIL)' $$log | tail -1); \
	    if [ -z "$$verdict" ]; then tail -20 $$log; verdict="PORT CLOCK $(1) $$corner FAIL: no verdict, exit status $$status"; fi; \
	    echo "$$verdict"; \
	    if [ $$status -ne 0 ] || ! echo "$$verdict" | grep -q ' PASS:'; then failed=1; fi; \
	    summary="$$summary; $$corner $$(echo "$$verdict" | sed 's/^[^:]*: //')"; \
	done; \
	if [ $$failed -eq 0 ]; then echo "PORT CLOCK $(1) PASS$$summary"; \
	else echo "PORT CLOCK $(1) FAIL$$summary"; exit 1; fi
endef

check-port-clock-scu_bank:
	$(call port_check,scu_bank,$(CHECK_TIMING_BUILD)/port_clock_scu_bank)

check-port-clock-scu:
	$(call port_check,scu,$(PORT_LOG_scu))

# LAYER RC FIT
# The table of flow/common/layer_rc.tcl, fitted anew to the route stage's
# global routes and the extraction of the routed levels in $(FLOW_BUILD);
# the values are copied into that file by hand.
LAYER_RC_FIT := $(CHECK_TIMING_BUILD)/layer_rc_fit

# $(call route_lengths,LEVEL)
define route_lengths
	CHECK_DB=$(FLOW_BUILD)/$(1)/route/global_route.odb LENGTHS_DIR=$(LAYER_RC_FIT)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
	CHECK_LIBS="$(call timing_libs_$(1),SLOW,slow)" $(call route_layers,$(1)) \
	$(CHECK_TIMING_TOOL) scripts/global_route_lengths.tcl > $(LAYER_RC_FIT)/$(1).log 2>&1 \
	    || { tail -20 $(LAYER_RC_FIT)/$(1).log; exit 1; }
endef

.PHONY: fit-layer-rc
fit-layer-rc:
	@mkdir -p $(LAYER_RC_FIT)
	@$(call route_lengths,scu_bank)
	@$(call route_lengths,scu)
	python3 scripts/fit_layer_rc.py \
	    --layout $(FLOW_BUILD)/scu_bank/final/scu_bank.def $(FLOW_BUILD)/scu_bank/final/scu_bank.spef $(LAYER_RC_FIT)/scu_bank \
	    --layout $(FLOW_BUILD)/scu/final/scu.def $(FLOW_BUILD)/scu/final/scu.spef $(LAYER_RC_FIT)/scu \
	    | tee $(LAYER_RC_FIT)/fit.txt

# BAD INPUTS
# Each case names on its first line the verdict that it must give. The RC
# cases run with the proposed wire settings, which must pass on the real
# extraction, so that the heavy extraction alone makes the check fail.
TIMING_CASES_BUILD = $(CHECK_TIMING_BUILD)/cases
RC_PROPOSAL := flow/common/layer_rc.tcl

# $(call expect_failure,LOG,STATUS,CASE)
define expect_failure
expected=$$(sed -n '1s/^# expect: //p' $(3)); \
if [ -z "$$expected" ]; then echo "FAIL $(3): no expected verdict on its first line"; failed=1; \
elif [ $(2) -eq 0 ]; then echo "FAIL $(3): the check passed"; failed=1; \
elif grep -qF "$$expected" $(1); then echo "pass $(3): $$(grep -m1 -F "$$expected" $(1))"; \
else tail -5 $(1); echo "FAIL $(3): no verdict matching '$$expected'"; failed=1; fi
endef

check-cases-timing:
	@mkdir -p $(TIMING_CASES_BUILD)
	@failed=0; \
	log=$(TIMING_CASES_BUILD)/rc_good.log; \
	python3 scripts/clock_spef.py $(FLOW_BUILD)/scu_bank/final/scu_bank.def $(RC_SPEF_scu_bank) $(TIMING_CASES_BUILD)/good_clock.spef > $$log 2>&1; \
	CHECK_LEVEL=scu_bank CHECK_DB=$(FLOW_BUILD)/scu_bank/final/scu_bank.odb CHECK_SPEF=$(RC_SPEF_scu_bank) \
	CHECK_CLOCK_SPEF=$(TIMING_CASES_BUILD)/good_clock.spef $(call route_stage,scu_bank,$(call ROUTE_SPEF,scu_bank)) \
	CHECK_LAYER_RC=$(RC_PROPOSAL) LEVEL_SDC=constraints/scu_bank_func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	CHECK_LIBS="$(call timing_libs_scu_bank,SLOW,slow)" $(call route_layers,scu_bank) \
	$(CHECK_TIMING_TOOL) scripts/rc_correlation.tcl >> $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^RC CORRELATION scu_bank PASS' $$log; then echo "pass the real extraction: $$(tail -1 $$log)"; \
	else echo "FAIL the real extraction with $(RC_PROPOSAL): $$(tail -1 $$log)"; failed=1; fi; \
	\
	case=tests/cases/timing_rc_heavy_spef.tcl; log=$(TIMING_CASES_BUILD)/rc_heavy.log; \
	tclsh $$case $(RC_SPEF_scu_bank) $(TIMING_CASES_BUILD)/heavy.spef; \
	python3 scripts/clock_spef.py $(FLOW_BUILD)/scu_bank/final/scu_bank.def $(TIMING_CASES_BUILD)/heavy.spef $(TIMING_CASES_BUILD)/heavy_clock.spef > $$log 2>&1; \
	CHECK_LEVEL=scu_bank CHECK_DB=$(FLOW_BUILD)/scu_bank/final/scu_bank.odb CHECK_SPEF=$(TIMING_CASES_BUILD)/heavy.spef \
	CHECK_CLOCK_SPEF=$(TIMING_CASES_BUILD)/heavy_clock.spef $(call route_stage,scu_bank,$(call ROUTE_SPEF,scu_bank)) \
	CHECK_LAYER_RC=$(RC_PROPOSAL) LEVEL_SDC=constraints/scu_bank_func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	CHECK_LIBS="$(call timing_libs_scu_bank,SLOW,slow)" $(call route_layers,scu_bank) \
	$(CHECK_TIMING_TOOL) scripts/rc_correlation.tcl >> $$log 2>&1; status=$$?; \
	$(call expect_failure,$$log,$$status,$$case); \
	rm -f $(TIMING_CASES_BUILD)/heavy.spef $(TIMING_CASES_BUILD)/heavy_clock.spef; \
	\
	case=tests/cases/timing_extraction_layout_tool.tcl; log=$(TIMING_CASES_BUILD)/extraction_layout_tool.log; \
	CASE_DB=$(FLOW_BUILD)/scu_bank/final/scu_bank.odb CASE_SPEF=$(TIMING_CASES_BUILD)/layout_tool.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	$(CHECK_TIMING_TOOL) $$case > $(TIMING_CASES_BUILD)/layout_tool_extraction.log 2>&1 || tail -5 $(TIMING_CASES_BUILD)/layout_tool_extraction.log; \
	CHECK_LEVEL=scu_bank CHECK_DB=$(FLOW_BUILD)/scu_bank/final/scu_bank.odb CHECK_SPEF=$(TIMING_CASES_BUILD)/layout_tool.spef \
	CHECK_REFERENCE_SPEF=$(call SIGNOFF_SPEF,scu_bank) LEVEL_SDC=constraints/scu_bank_func.sdc \
	CHECK_LIBS="$(call timing_libs_scu_bank,SLOW,slow)" \
	$(CHECK_TIMING_TOOL) scripts/compare_extraction.tcl > $$log 2>&1; status=$$?; \
	$(call expect_failure,$$log,$$status,$$case); \
	rm -f $(TIMING_CASES_BUILD)/layout_tool.spef; \
	\
	case=tests/cases/timing_flat_hold.sdc; log=$(TIMING_CASES_BUILD)/flat_hold.log; \
	$(call flat_session,SS,SLOW,func,$$case,$$log,$(TIMING_CASES_BUILD)/flat_hold); status=$$?; \
	$(call expect_failure,$$log,$$status,$$case); \
	\
	case=tests/cases/timing_port_clock_late_leaf.sdc; log=$(TIMING_CASES_BUILD)/port_clock_late_leaf.log; \
	CHECK_LEVEL=scu_bank CHECK_CORNER=SS CHECK_DB=$(FLOW_BUILD)/scu_bank/final/scu_bank.odb \
	CHECK_SPEF=$(FLOW_BUILD)/scu_bank/final/scu_bank.spef CHECK_SDC=$$case \
	CHECK_LIBS="$(call timing_libs_scu_bank,SLOW,slow)" \
	$(CHECK_TIMING_TOOL) scripts/port_clock.tcl > $$log 2>&1; status=$$?; \
	$(call expect_failure,$$log,$$status,$$case); \
	\
	if [ $$failed -eq 0 ]; then echo "TIMING CASES PASS: every bad input failed as expected"; \
	else echo "TIMING CASES FAIL"; exit 1; fi
