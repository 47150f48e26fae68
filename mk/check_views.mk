# VIEWS AGAINST FLAT TIMING
# Each level's Liberty view against flat timing of the top with the banks'
# netlists and extractions, pin by pin on the level's boundary: the bank's
# view at the top, and the top's view in a wrapper of one instance. Setup is
# compared at SS and hold at FF, in functional mode.
FLOW_BUILD ?= $(BUILD)
VIEW_CHECK_BUILD ?= $(BUILD)/checks_views
VIEW_CHECK_TOOL = $(PNR) $(PNR_OPTIONS)
VIEW_SDC ?= constraints/scu_func.sdc
VIEW_NETLIST_scu ?= $(FLOW_BUILD)/scu/final/scu.v
VIEW_SPEF_scu ?= $(FLOW_BUILD)/scu/final/scu.spef
VIEW_SPEF_scu_bank ?= $(FLOW_BUILD)/scu_bank/final/scu_bank.spef
VIEWS_scu ?= $(FLOW_BUILD)/scu/views
VIEWS_scu_bank ?= $(FLOW_BUILD)/scu_bank/views
VIEW_DB_scu ?= $(FLOW_BUILD)/scu/final/scu.odb
VIEW_TARGET_scu ?= views-scu
VIEW_CORNERS := SS:slow:max FF:fast:min

# A view may read at most 5 ps optimistic at any pin, setup or hold. Hold
# repair stops at a 10 ps margin and the top signs off at +7.1 ps, so a view
# that reads more than half that margin too well could pass a boundary hold
# path at the top that fails in flat timing.
VIEW_BOUNDARY_LIMIT := 5

# The resets are bounded by set_max_delay -ignore_clock_latency up to their
# synchronizers. The top's view holds those paths as setup checks with the
# synchronizers' clock latency folded in, which the bound cannot remove, so
# the view reads them about 170 ps better. They are reported, not judged.
VIEW_UNJUDGED := rst_core_n rst_cfg_n

SIGNOFF_CHECKS += check-view-boundary
.PHONY: check-view-boundary

view_tech = $$(sed -n "s/^$(2) := //p" $(FLOW_BUILD)/$(1)/technology/technology.mk)

# $(call view_session,CORNER,ROLE,LIBRARIES,SIDE,VIEW,VIEW_DIR,LOG[,OUTPUT])
define view_session
CHECK_CORNER=$(1) CHECK_SIDE=$(4) CHECK_VIEW=$(5) CHECK_LIMIT=$(VIEW_BOUNDARY_LIMIT) CHECK_UNJUDGED="$(VIEW_UNJUDGED)" \
CHECK_OUTPUT=$(or $(8),$(VIEW_CHECK_BUILD)) CHECK_SDC=$(VIEW_SDC) \
CHECK_VIEW_LIB=$(6)/$(5)_$(2).lib CHECK_VIEW_LEF=$(6)/$(5).lef \
CHECK_TOP_NETLIST=$(VIEW_NETLIST_scu) CHECK_TOP_SPEF=$(VIEW_SPEF_scu) \
CHECK_BANK_NETLIST=$(FLOW_BUILD)/scu_bank/final/scu_bank.v CHECK_BANK_SPEF=$(VIEW_SPEF_scu_bank) \
CHECK_TECH_LEF="$(call view_tech,scu,TECH_LEF)" CHECK_LEFS="$(call view_tech,scu,TECH_CELL_LEFS) $(call view_tech,scu,TECH_SRAM_LEF)" \
CHECK_LIBS="$(call view_tech,scu,TECH_LIBS_$(3)) $(call view_tech,scu,TECH_SRAM_LIB)" \
$(VIEW_CHECK_TOOL) scripts/view_boundary.tcl > $(7) 2>&1
endef

# The top's views are written from its final layout when they are missing or
# older than it, as the hand-off does.
check-view-boundary:
	@mkdir -p $(VIEW_CHECK_BUILD)
	@[ $(VIEWS_scu)/scu_fast.lib -nt $(VIEW_DB_scu) ] || $(MAKE) --no-print-directory $(VIEW_TARGET_scu)
	@failed=0; summary=""; \
	for triple in $(VIEW_CORNERS); do \
	    corner=$${triple%%:*}; rest=$${triple#*:}; role=$${rest%%:*}; side=$${rest##*:}; \
	    for view in "" scu_bank scu; do \
	        log=$(VIEW_CHECK_BUILD)/$${view:-flat}_$$corner.log; \
	        case $$view in scu_bank) views=$(VIEWS_scu_bank);; scu) views=$(VIEWS_scu);; *) views=;; esac; \
	        $(call view_session,$$corner,$${role},$${role^^},$$side,$${view},$${views},$$log); status=$$?; \
	        [ -n "$$view" ] && sed -n '/^group /,/^VIEW BOUNDARY/p' $$log | grep -v '^VIEW BOUNDARY'; \
	        verdict=$$(grep -E '^VIEW BOUNDARY .* (PASS|FAIL):' $$log | tail -1); \
	        if [ -z "$$verdict" ]; then tail -20 $$log; verdict="VIEW BOUNDARY $${view:-flat} $$corner FAIL: no verdict, exit status $$status"; fi; \
	        echo "$$verdict"; \
	        if [ $$status -ne 0 ] || ! echo "$$verdict" | grep -q ' PASS:'; then failed=1; \
	            if [ -z "$$view" ]; then break; fi; fi; \
	        [ -n "$$view" ] && summary="$$summary, $$view $$corner $$(echo "$$verdict" | sed -n 's/.*view at most \([-+0-9.]*\) ps.*/\1/p') ps"; \
	    done; \
	done; \
	summary=$${summary#, }; \
	if [ $$failed -eq 0 ]; then echo "VIEW BOUNDARY PASS: $$summary (most optimistic pin, bar $(VIEW_BOUNDARY_LIMIT) ps)"; \
	else echo "VIEW BOUNDARY FAIL: $$summary (most optimistic pin, bar $(VIEW_BOUNDARY_LIMIT) ps)"; exit 1; fi

# BAD INPUT
# The bank's slow view with its delays cut by a tenth must fail against the
# flat timing of the check's own run.
VIEW_CASES_BUILD = $(VIEW_CHECK_BUILD)/cases
CHECK_CASES += check-cases-views
.PHONY: check-cases-views

check-cases-views:
	@mkdir -p $(VIEW_CASES_BUILD)
	@failed=0; \
	case=tests/cases/views_bank_fast_arcs.tcl; log=$(VIEW_CASES_BUILD)/bank_fast_arcs.log; \
	$(call view_session,SS,slow,SLOW,max,,,$(VIEW_CASES_BUILD)/flat_SS.log,$(VIEW_CASES_BUILD)); \
	tclsh $$case $(VIEWS_scu_bank)/scu_bank_slow.lib $(VIEW_CASES_BUILD)/scu_bank_slow.lib; \
	cp $(VIEWS_scu_bank)/scu_bank.lef $(VIEW_CASES_BUILD)/; \
	$(call view_session,SS,slow,SLOW,max,scu_bank,$(VIEW_CASES_BUILD),$$log,$(VIEW_CASES_BUILD)); status=$$?; \
	$(call expect_failure,$$log,$$status,$$case); \
	if [ $$failed -eq 0 ]; then echo "VIEW CASES PASS: every bad input failed as expected"; \
	else echo "VIEW CASES FAIL"; exit 1; fi
