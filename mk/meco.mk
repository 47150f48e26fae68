# COUNT-HOLD ECO
# The metal-only revision's RTL and bench are the released ones with the
# count-hold patches of eco/ applied to copies under the build folder.
MECO_BUILD ?= $(BUILD)/meco
MECO_SRC := $(MECO_BUILD)/src
MECO_PATCHES := $(sort $(wildcard eco/count_hold_*.patch))
MECO_SIM_RUNS ?= $(SIM_RUNS) count_hold:1 count_hold:2

.PHONY: meco-src meco-sim

$(MECO_SRC)/stamp: $(MECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv)
	$(call patched_sources,$(MECO_SRC),$(MECO_PATCHES))

meco-src: $(MECO_SRC)/stamp

# The bench's runs on the patched RTL, those of the release and the
# count-hold runs, and the latency bench
meco-sim: $(MECO_SRC)/stamp
	$(call patched_sim,$(MECO_SRC),$(MECO_BUILD),$(MECO_SIM_RUNS))

# SYNTHESIS OF THE PATCHED TOP
# The sign-off compares the revision's netlist with this one
$(MECO_BUILD)/synth/netlist.v: $(MECO_SRC)/stamp $(FLOW_BUILD)/scu/technology/technology.mk $(BANK_VIEW_LIBS)
	$(call patched_synth,$(MECO_SRC),$(MECO_BUILD)/synth)

.PHONY: meco-synth
meco-synth: $(MECO_BUILD)/synth/netlist.v

# EDITS ON THE SPARES OF THE ROUTED TOP
# The plan and its edits go into a copy of the routed top, and the edited
# netlist must be proven equal to the patched RTL before any layout.
MECO_STAGE := $(FLOW_BUILD)/scu_meco/meco
MECO_FINAL := $(FLOW_BUILD)/scu_meco/final
MECO_RESULTS := $(FLOW_BUILD)/scu/orfs/results/asap7/scu/meco
# The nets that the ECO routes again ran on M5 and M6 as well, and their
# old wires go, so the ECO routes on M2 to M6 and leaves M7 to M9, and the
# vias V6 and up, as they are
MECO_LAYERS := M2 M6

$(MECO_STAGE)/slack.txt: $(FLOW_BUILD)/scu/final/scu.odb scripts/meco_slack.tcl
	mkdir -p $(@D)
	MECO_DB=$(abspath $(FLOW_BUILD)/scu/final/scu.odb) MECO_SPEF=$(abspath $(FLOW_BUILD)/scu/final/scu.spef) MECO_LIBS="$(ECO_LIBS)" \
	    MECO_SDC=$(abspath flow/common/tree_constraints.tcl) LEVEL_SDC=$(abspath constraints/scu_func.sdc) \
	    PLATFORM_DIR=$(PLATFORM_DIR) SET_RC_TCL=$(abspath flow/common/layer_rc.tcl) \
	    $(PNR) $(PNR_OPTIONS) scripts/meco_slack.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	grep '^SLACK \|^CLOCK ' $@.log > $@

$(MECO_STAGE)/edits.tcl: $(MECO_STAGE)/slack.txt $(FLOW_BUILD)/scu/final/scu.v $(FLOW_BUILD)/scu/final/scu.def \
    scripts/meco_plan.py scripts/eco_points.py scripts/eco_cones.py
	python3 scripts/meco_plan.py --routed $(FLOW_BUILD)/scu/final/scu.v --def $(FLOW_BUILD)/scu/final/scu.def \
	    --liberty $(call tech,scu,TECH_LIBS_SLOW) --slack $< --output $@ > $(@D)/plan.log 2>&1 || { tail -5 $(@D)/plan.log; rm -f $@; exit 1; }
	@grep '^MECO PLAN:' $(@D)/plan.log

# $(call meco_edit,EDITS,OUTPUT FOLDER)
meco_edit = MECO_OUTPUT=$(2) MECO_DB=$(abspath $(FLOW_BUILD)/scu/final/scu.odb) MECO_EDITS=$(1) MECO_LIBS="$(ECO_LIBS)" \
    $(PNR) $(PNR_OPTIONS) flow/eco/metal_edit.tcl > $(2)/edit.log 2>&1

$(MECO_STAGE)/edited.odb: $(MECO_STAGE)/edits.tcl $(FLOW_BUILD)/scu/final/scu.odb flow/eco/metal_edit.tcl flow/eco/edited_netlist.tcl
	$(call meco_edit,$(abspath $<),$(abspath $(MECO_STAGE))) || { tail -20 $(MECO_STAGE)/edit.log; exit 1; }
	@grep '^MECO ' $(MECO_STAGE)/edit.log

$(MECO_STAGE)/proof.log: $(MECO_STAGE)/edited.odb $(MECO_SRC)/stamp tools/equiv/prove.tcl tools/equiv/job.yaml.in
	$(call eco_prove,$(MECO_STAGE)/edited.v,$(abspath $(MECO_STAGE))/proof,$(MECO_SRC)) > $@.run 2>&1 || { tail -20 $@.run; exit 1; }
	mv $@.run $@
	@tail -1 $@

.PHONY: meco-plan meco-edit meco-prove
meco-plan: $(MECO_STAGE)/edits.tcl
meco-edit: $(MECO_STAGE)/edited.odb
meco-prove: $(MECO_STAGE)/proof.log

# LAYOUT: ROUTES ONLY
$(MECO_STAGE)/meco.odb: $(MECO_STAGE)/proof.log $(MECO_STAGE)/edited.odb flow/eco/metal.tcl flow/eco/held_wires.tcl \
    flow/common/layer_rc.tcl flow/common/global_route_layers.tcl
	MECO_OUTPUT=$(abspath $(MECO_STAGE)) MECO_DB=$(abspath $(MECO_STAGE))/edited.odb MECO_LIBS="$(ECO_LIBS)" \
	    MECO_TOUCHED=$(abspath $(MECO_STAGE))/touched.txt MECO_USED=$(abspath $(MECO_STAGE))/used.txt MECO_LAYERS="$(MECO_LAYERS)" \
	    PLATFORM_DIR=$(PLATFORM_DIR) SET_RC_TCL=$(abspath flow/common/layer_rc.tcl) GLOBAL_ROUTE_LAYERS_TCL=$(abspath flow/common/global_route_layers.tcl) \
	    MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
	    $(PNR) $(PNR_OPTIONS) flow/eco/metal.tcl > $(MECO_STAGE)/meco.log 2>&1 || { tail -20 $(MECO_STAGE)/meco.log; exit 1; }
	@grep '^MECO ' $(MECO_STAGE)/meco.log

# FINAL OUTPUTS
$(MECO_FINAL)/scu.odb: $(MECO_STAGE)/meco.odb $(FINAL_SCRIPTS) flow/scu/config.mk tools/flow.mk
	rm -rf $(MECO_FINAL) $(MECO_RESULTS)
	mkdir -p $(MECO_FINAL) $(MECO_RESULTS)
	cp $< $(MECO_RESULTS)/6_1_fill.odb
	cp flow/common/tree_constraints.tcl $(MECO_RESULTS)/5_route.sdc
	cp flow/common/tree_constraints.tcl $(MECO_RESULTS)/6_1_fill.sdc
	$(call eco_final,meco,$(MECO_FINAL),$(MECO_RESULTS))

.PHONY: meco-layout final-scu_meco
meco-layout: $(MECO_STAGE)/meco.odb
final-scu_meco: $(MECO_FINAL)/scu.odb

# SIGN-OFF OF THE METAL-ONLY REVISION
.PHONY: signoff-meco checks-meco
signoff-meco: $(MECO_FINAL)/scu.odb $(MECO_BUILD)/synth/netlist.v
	signoff run signoff/scu_meco.toml $(RECORD) --out $(BUILD)/signoff/scu_meco

# Every check that the single-lane revision takes, and the spare check,
# which lets the used spares leave their ties
MECO_CHECK_SETTINGS = GATE_TOP=$(MECO_FINAL)/scu.v FINAL_scu=$(MECO_FINAL) \
    SCAN_WORK_scu=$(BUILD)/checks/sim/scan_scu_meco XPROP_WORK_scu=$(BUILD)/checks/sim/xprop_scu_meco \
    EXTRACTION_REFERENCE_scu=$(BUILD)/signoff/scu_meco/parasitics/SS.spef \
    EXTRACTION_LOG_scu=$(BUILD)/checks_timing/extraction_scu_meco.log \
    FLAT_LOG=$(BUILD)/checks_timing/flat_meco FLAT_REFERENCE=$(BUILD)/signoff/scu_meco/report.json \
    PORT_LOG_scu=$(BUILD)/checks_timing/port_clock_scu_meco \
    SLVT_DEF_scu=$(MECO_FINAL)/scu.def SLVT_LOG_scu=$(BUILD)/checks_layout/slvt_scu_meco.log \
    PASSTHROUGH_DEF_scu=$(MECO_FINAL)/scu.def PASSTHROUGH_LOG_scu=$(BUILD)/checks_layout/passthrough_scu_meco.log \
    FLOORPLAN_DEF_scu=$(MECO_FINAL)/scu.def FLOORPLAN_LOG_scu=$(BUILD)/checks_layout/floorplan_scu_meco.log \
    SPARES_DEF_scu=$(MECO_FINAL)/scu.def SPARES_LOG_scu=$(BUILD)/checks_layout/spares_scu_meco.log SPARES_USED_scu=1 \
    VIEW_NETLIST_scu=$(MECO_FINAL)/scu.v VIEW_SPEF_scu=$(MECO_FINAL)/scu.spef VIEW_DB_scu=$(MECO_FINAL)/scu.odb \
    VIEWS_scu=$(MECO_VIEWS_DIR) VIEW_TARGET_scu=views-scu_meco VIEW_CHECK_BUILD=$(BUILD)/checks_views/meco

checks-meco:
	$(call run_checks,$(ECO_CHECKS) check-spares-scu,$(MECO_CHECK_SETTINGS),-meco)

# BAD INPUT OF THE PROOF
# The edits with the gate of one counter event left out must fail the proof
# of the edited netlist against the patched RTL, in one attempt
MECO_PROOF_CASE := tests/cases/meco_gate_dropped.sed
CHECK_CASES += check-cases-meco-proof

.PHONY: check-cases-meco-proof
check-cases-meco-proof: $(MECO_STAGE)/edits.tcl $(MECO_SRC)/stamp
	@work=$(abspath $(BUILD))/checks/cases/meco_gate_dropped; rm -rf $$work; mkdir -p $$work; \
	expected=$$(head -1 $(MECO_PROOF_CASE) | sed -n 's/^# expect: //p'); \
	sed -f $(MECO_PROOF_CASE) $(MECO_STAGE)/edits.tcl > $$work/edits.tcl; \
	if cmp -s $(MECO_STAGE)/edits.tcl $$work/edits.tcl; then \
	    echo "FAIL meco_gate_dropped: the case does not change $(MECO_STAGE)/edits.tcl"; exit 1; \
	fi; \
	$(call meco_edit,$$work/edits.tcl,$$work) || { echo "FAIL meco_gate_dropped: the edits did not apply"; exit 1; }; \
	$(call eco_prove,$$work/edited.v,$$work/proof,$(MECO_SRC)) attempts=1 > $$work/check.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "FAIL meco_gate_dropped: the proof passed"; exit 1; fi; \
	if tail -1 $$work/check.log | grep -qF -- "$$expected"; then \
	    echo "pass meco_gate_dropped: $$(grep -m1 'equivalence of' $$work/check.log)"; \
	else \
	    echo "FAIL meco_gate_dropped: no failure matching '$$expected', see $$work/check.log"; exit 1; \
	fi

# Shapes that the ECO changed on each metal and via layer, for the record
.PHONY: meco-layers
meco-layers: $(MECO_FINAL)/scu.odb
	python3 scripts/layer_changes.py --base $(FLOW_BUILD)/scu/final/scu.def --revised $(MECO_FINAL)/scu.def \
	    | tee $(MECO_FINAL)/layer_changes.txt
