# CHECKS OF THE FINAL LAYOUTS
# Targets that the sign-off command does not measure, checked on the
# finished levels in $(FLOW_BUILD). The checks only read the layouts and
# never start the flow, so a level that is not built fails its check.
FLOW_BUILD ?= $(BUILD)
CHECK_LAYOUT_BUILD ?= $(BUILD)/checks_layout
CHECK_LAYOUT_TOOL = $(PNR) $(PNR_OPTIONS)

LAYOUT_CHECKS := check-slvt-scu_bank check-slvt-scu check-utilization-scu_bank check-channels-scu \
    check-passthrough-scu check-stage-margins check-latency-layout check-floorplan-scu \
    check-spares-scu_bank check-spares-scu
SIGNOFF_CHECKS += $(LAYOUT_CHECKS)
CHECK_CASES += check-cases-layout

.PHONY: $(LAYOUT_CHECKS) check-cases-layout

# The checks are serial scripts
$(LAYOUT_CHECKS) check-cases-layout: PNR_THREADS = 1

# Abstracts that a level's DEF needs beyond its technology set-up
LAYOUT_LEFS_scu_bank :=
LAYOUT_LEFS_scu = $(FLOW_BUILD)/scu_bank/views/scu_bank.lef

# $(call layout_check,SCRIPT,LEVEL,DEF,LOG)
# Prints the script's report and ends on its verdict line. A run without a
# PASS verdict fails, and a run that ends without a verdict says so.
define layout_check
	@mkdir -p $(dir $(4))
	@CHECK_DEF=$(3) CHECK_TECHNOLOGY=$(FLOW_BUILD)/$(2)/technology/technology.mk CHECK_LEFS="$(LAYOUT_LEFS_$(2))" \
	$(CHECK_LAYOUT_TOOL) scripts/$(1) > $(4) 2>&1; status=$$?; \
	if grep -q ' check of ' $(4); then sed -n '/ check of /,$$p' $(4); else grep '^FAIL ' $(4); fi \
	    | grep -vE '^[A-Z]+ (PASS|FAIL)\b'; \
	verdict=$$(grep -E '^[A-Z]+ (PASS|FAIL)\b' $(4) | tail -1); \
	if [ -z "$$verdict" ]; then tail -20 $(4); verdict="LAYOUT CHECK FAIL $(2): no verdict from scripts/$(1), exit status $$status, see $(4)"; fi; \
	echo "$$verdict"; \
	[ $$status -eq 0 ] && echo "$$verdict" | grep -qE '^[A-Z]+ PASS '
endef

# FLOORPLAN AND SCAN OF THE ROUTED TOP
# The floorplan check of the placed bank, on the top's final DEF, where only
# cells can show a keep-out
FLOORPLAN_DEF_scu ?= $(FLOW_BUILD)/scu/final/scu.def
FLOORPLAN_LOG_scu ?= $(CHECK_LAYOUT_BUILD)/floorplan_scu.log

check-floorplan-scu:
	@mkdir -p $(dir $(FLOORPLAN_LOG_scu))
	@CHECK_ROUTED=1 CHECK_DEF=$(FLOORPLAN_DEF_scu) CHECK_CONFIG=flow/scu/config.mk \
	CHECK_TECHNOLOGY=$(FLOW_BUILD)/scu/technology/technology.mk CHECK_LEFS="$(LAYOUT_LEFS_scu)" \
	$(CHECK_LAYOUT_TOOL) scripts/check_floorplan.tcl > $(FLOORPLAN_LOG_scu) 2>&1; status=$$?; \
	grep '^pass\|^FAIL' $(FLOORPLAN_LOG_scu); \
	verdict=$$(grep '^FLOORPLAN \(PASS\|FAIL\)' $(FLOORPLAN_LOG_scu) | tail -1); \
	if [ -z "$$verdict" ]; then tail -20 $(FLOORPLAN_LOG_scu); verdict="FLOORPLAN FAIL: no verdict, exit status $$status"; fi; \
	echo "$$verdict"; \
	[ $$status -eq 0 ] && [ "$$verdict" = "FLOORPLAN PASS" ]

# SLVT SHARE
SLVT_DEF_scu ?= $(FLOW_BUILD)/scu/final/scu.def
SLVT_LOG_scu ?= $(CHECK_LAYOUT_BUILD)/slvt_scu.log

check-slvt-scu_bank:
	$(call layout_check,check_slvt.tcl,scu_bank,$(FLOW_BUILD)/scu_bank/final/scu_bank.def,$(CHECK_LAYOUT_BUILD)/slvt_scu_bank.log)

check-slvt-scu:
	$(call layout_check,check_slvt.tcl,scu,$(SLVT_DEF_scu),$(SLVT_LOG_scu))

# SPARE CELLS
# A revision made on the spares passes SPARES_USED_scu = 1, which lets its
# used spares leave their ties
SPARES_DEF_scu ?= $(FLOW_BUILD)/scu/final/scu.def
SPARES_LOG_scu ?= $(CHECK_LAYOUT_BUILD)/spares_scu.log
SPARES_USED_scu ?= 0

check-spares-scu_bank:
	$(call layout_check,check_spares.tcl,scu_bank,$(FLOW_BUILD)/scu_bank/final/scu_bank.def,$(CHECK_LAYOUT_BUILD)/spares_scu_bank.log)

check-spares-scu: export SPARE_USED_ALLOWED = $(SPARES_USED_scu)
check-spares-scu:
	$(call layout_check,check_spares.tcl,scu,$(SPARES_DEF_scu),$(SPARES_LOG_scu))

# ROUTED BANK UTILIZATION
check-utilization-scu_bank:
	$(call layout_check,check_utilization.tcl,scu_bank,$(FLOW_BUILD)/scu_bank/final/scu_bank.def,$(CHECK_LAYOUT_BUILD)/utilization_scu_bank.log)

# CHANNELS BETWEEN THE BANKS
check-channels-scu:
	$(call layout_check,check_channels.tcl,scu,$(FLOW_BUILD)/scu/final/scu.def,$(CHECK_LAYOUT_BUILD)/channels_scu.log)

# READ-RETURN PASS-THROUGH
PASSTHROUGH_DEF_scu ?= $(FLOW_BUILD)/scu/final/scu.def
PASSTHROUGH_LOG_scu ?= $(CHECK_LAYOUT_BUILD)/passthrough_scu.log

check-passthrough-scu:
	$(call layout_check,check_passthrough.tcl,scu,$(PASSTHROUGH_DEF_scu),$(PASSTHROUGH_LOG_scu))

# STAGE MARGINS
check-stage-margins:
	@python3 scripts/check_stage_margins.py $(FLOW_BUILD)/scu_bank $(FLOW_BUILD)/scu

# ACCEPT TO WRITE ON THE ROUTED NETLISTS
# The latency bench on the top and bank netlists, with its probes on the
# macros of the bank netlist. The kit's models are RVT only, so the LVT and
# SLVT cells get renamed copies. Flop outputs get 10 ps because the clock
# buffers have no delay, and a flop could otherwise change its output ahead
# of another flop's clock edge within the same time step.
LATENCY_WORK = $(CHECK_LAYOUT_BUILD)/latency
LATENCY_CELLS = $(LATENCY_WORK)/cells.v
LATENCY_KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
LATENCY_TIMEOUT ?= 600

$(LATENCY_CELLS): $(LATENCY_KIT_MODELS)
	@mkdir -p $(@D)
	@test -n "$(LATENCY_KIT_MODELS)" || { echo "no cell models in $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	@for threshold in R L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$threshold/g" \
	        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.01) (\2, \3);/' $(LATENCY_KIT_MODELS); \
	done > $@.tmp && mv $@.tmp $@

# $(call latency_run,BANK NETLIST,TOP NETLIST,LOG), in shell words, leaves
# the exit status in status
latency_run = timeout $(LATENCY_TIMEOUT) $(call SIM_LATENCY_GATE,$(LATENCY_CELLS)) $(1) $(2) \
    models/fakeregfile_64x64.sv +period_ns=$(SIM_PERIOD) > $(3) 2>&1; status=$$?

check-latency-layout: $(LATENCY_CELLS)
	@log=$(LATENCY_WORK)/latency.log; \
	for netlist in $(FLOW_BUILD)/scu_bank/final/scu_bank.v $(FLOW_BUILD)/scu/final/scu.v; do \
	    [ -f $$netlist ] || { echo "LATENCY FAIL scu: $$netlist is missing"; exit 1; }; \
	done; \
	$(call latency_run,$(FLOW_BUILD)/scu_bank/final/scu_bank.v,$(FLOW_BUILD)/scu/final/scu.v,$$log); \
	grep '^LATENCY\|^ERROR' $$log; \
	verdict=$$(grep '^BENCH ' $$log | tail -1); \
	alone=$$(sed -n 's/^LATENCY k=\([0-9]*\) last group written at edge \([0-9]*\) .*/\2 (k = \1)/p' $$log | paste -sd, | sed 's/,/, /g'); \
	if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
	    echo "LATENCY PASS scu: on the routed netlists the last write of a lone half-warp is at edge $$alone, due at 4 + k, and every queued write is at its due edge"; \
	else \
	    [ -n "$$verdict" ] || tail -20 $$log; \
	    [ $$status -ne 124 ] || verdict="timed out after $(LATENCY_TIMEOUT) s"; \
	    echo "LATENCY FAIL scu: $${verdict:-no verdict, exit status $$status}, see $$log"; exit 1; \
	fi

# BAD INPUTS
# A layout case is a sed patch on a copy of a level's final DEF, or of its
# netlist for the latency bench, and a margin case is a folder of stage
# reports. Each names the verdict or failure that it must give, so that each
# case shows one fault. A case that gives anything else, or a patch that
# changes nothing, fails the target.
LAYOUT_PATCH_CASES = $(sort $(wildcard tests/cases/layout_*.sed))
LAYOUT_MARGIN_CASES = $(sort $(patsubst %/expect,%,$(wildcard tests/cases/layout_margins_*/expect)))

check-cases-layout: $(LATENCY_CELLS)
	@mkdir -p $(CHECK_LAYOUT_BUILD)/cases
	@failed=0; cases=0; \
	judge() { \
	    cases=$$((cases + 1)); \
	    if [ "$${3#* PASS}" != "$$3" ]; then \
	        if [ $$2 -eq 0 ] && grep -qF "$$3" $$4; then echo "pass $$1: $$(grep -F "$$3" $$4 | tail -1)"; \
	        else echo "FAIL $$1: the good case does not pass, see $$4"; failed=$$((failed + 1)); fi; \
	    elif [ $$2 -eq 0 ]; then \
	        echo "FAIL $$1: passed"; failed=$$((failed + 1)); \
	    elif grep -E '^(FAIL|ERROR) |^[A-Z ]+ FAIL\b' $$4 | grep -qF "$$3"; then \
	        echo "pass $$1: $$(grep -E '^(FAIL|ERROR) |^[A-Z ]+ FAIL\b' $$4 | grep -m1 -F "$$3")"; \
	    else \
	        echo "FAIL $$1: no failure matching '$$3', see $$4"; failed=$$((failed + 1)); \
	    fi; \
	}; \
	for patch in $(LAYOUT_PATCH_CASES); do \
	    name=$$(basename $$patch .sed); \
	    expected=$$(sed -n 's/^# expect: //p' $$patch); \
	    read script level <<< "$$(sed -n 's/^# check: //p' $$patch)"; \
	    case $$level in scu) lefs="$(LAYOUT_LEFS_scu)" ;; *) lefs="$(LAYOUT_LEFS_scu_bank)" ;; esac; \
	    if [ $$script = latency ]; then suffix=v; else suffix=def; fi; \
	    base=$(FLOW_BUILD)/$$level/final/$$level.$$suffix; \
	    patched=$(CHECK_LAYOUT_BUILD)/cases/$$name.$$suffix; \
	    log=$(CHECK_LAYOUT_BUILD)/cases/$$name.log; \
	    if [ ! -f $$base ] || ! sed -f $$patch $$base > $$patched || cmp -s $$base $$patched; then \
	        echo "FAIL $$name: the patch does not apply to $$base"; failed=$$((failed + 1)); cases=$$((cases + 1)); \
	        rm -f $$patched; continue; \
	    fi; \
	    if [ $$script = latency ]; then \
	        bank=$(FLOW_BUILD)/scu_bank/final/scu_bank.v; top=$(FLOW_BUILD)/scu/final/scu.v; \
	        if [ $$level = scu ]; then top=$$patched; else bank=$$patched; fi; \
	        $(call latency_run,$$bank,$$top,$$log); \
	        [ "$$(grep '^BENCH ' $$log | tail -1)" = "BENCH PASS" ] || status=1; \
	    else \
	        CHECK_DEF=$$patched CHECK_TECHNOLOGY=$(FLOW_BUILD)/$$level/technology/technology.mk CHECK_LEFS="$$lefs" \
	        CHECK_CONFIG=flow/$$level/config.mk CHECK_ROUTED=1 \
	        $(CHECK_LAYOUT_TOOL) scripts/$$script > $$log 2>&1; status=$$?; \
	    fi; \
	    rm -f $$patched; \
	    judge $$name $$status "$$expected" $$log; \
	done; \
	for folder in $(LAYOUT_MARGIN_CASES); do \
	    name=$$(basename $$folder); \
	    log=$(CHECK_LAYOUT_BUILD)/cases/$$name.log; \
	    python3 scripts/check_stage_margins.py $$folder/*/ > $$log 2>&1; status=$$?; \
	    judge $$name $$status "$$(sed -n 's/^# expect: //p' $$folder/expect)" $$log; \
	done; \
	if [ $$failed -eq 0 ]; then echo "LAYOUT CASES PASS: $$cases cases"; \
	else echo "LAYOUT CASES FAIL: $$failed of $$cases cases"; exit 1; fi
