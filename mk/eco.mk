# SINGLE-LANE ECO
# The ECO's RTL and bench are the released ones with the patches of eco/
# applied to copies under the build folder. The released sources stay as
# they are, so make still rebuilds the release from them.
ECO_BUILD ?= $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/single_lane_*.patch))
ECO_SIM_RUNS ?= $(SIM_RUNS) single_lane:1 single_lane:2

.PHONY: eco-src eco-sim

# $(call patched_sources,FOLDER,PATCHES)
define patched_sources
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb $(1)/
	for patch in $(2); do patch -s -p1 -d $(1) < $$patch || exit 1; done
	sed 's#^rtl/#$(1)/rtl/#' rtl/files.f > $(1)/rtl/files.f
	touch $(1)/stamp
endef

# $(call patched_sim,SOURCES,BUILD FOLDER,RUNS)
patched_sim = $(MAKE) --no-print-directory sim SIM_FILES=$(1)/rtl/files.f SIM_TB=$(1)/tb \
    SIM_BUILD=$(2)/sim SIM_CACHE=$(2)/sim/cache SIM_RUNS="$(3)"

$(ECO_SRC)/stamp: $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv)
	$(call patched_sources,$(ECO_SRC),$(ECO_PATCHES))

eco-src: $(ECO_SRC)/stamp

# The bench's runs on the patched RTL, those of the release and the
# single-lane runs, and the latency bench
eco-sim: $(ECO_SRC)/stamp
	$(call patched_sim,$(ECO_SRC),$(ECO_BUILD),$(ECO_SIM_RUNS))

# SYNTHESIS OF THE PATCHED TOP
# As the release's top, against the bank's views of the release build
# $(call patched_synth,SOURCES,OUTPUT FOLDER)
define patched_synth
	mkdir -p $(2)
	$(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_OPTIONS) top=scu files=$(1)/rtl/files.f \
	    sdc=constraints/scu_func.sdc technology=$(FLOW_BUILD)/scu/technology/technology.tcl \
	    output=$(2) parameters= setup_uncertainty=$(SYNTH_SETUP_UNCERTAINTY) \
	    libs=$(subst $(eval) ,$(comma),$(strip $(BANK_VIEW_LIBS))) blackboxes=scu_bank \
	    > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	@grep FLOW-040 $(2)/synth.log || true
endef

$(ECO_BUILD)/synth/netlist.v: $(ECO_SRC)/stamp $(FLOW_BUILD)/scu/technology/technology.mk $(BANK_VIEW_LIBS)
	$(call patched_synth,$(ECO_SRC),$(ECO_BUILD)/synth)

.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/synth/netlist.v

# The registers whose next state the new bit reaches, and the cells of their
# fan-in cones in the patched and the released netlists, which bound the
# cells that the ECO adds and removes
.PHONY: eco-cones
eco-cones: $(ECO_BUILD)/synth/netlist.v
	python3 scripts/eco_cones.py --patched $(ECO_BUILD)/synth/netlist.v --new 'single_lane' \
	    --released $(FLOW_BUILD)/scu/synth/netlist.v --released $(FLOW_BUILD)/scu/final/scu.v

# PATCH OF THE RELEASE'S ROUTED TOP
# The patch points and cells come from the routed top's netlist and the
# patched netlist, the edits go into a copy of the routed top, and the edited
# netlist must be proven equal to the patched RTL before any layout.
ECO_SETUP_MARGIN ?= 30
ECO_FILL_WINDOW ?= 3
ECO_STAGE := $(FLOW_BUILD)/scu_eco/eco
ECO_FINAL := $(FLOW_BUILD)/scu_eco/final
ECO_RESULTS := $(FLOW_BUILD)/scu/orfs/results/asap7/scu/eco
ECO_LIBS = $(call tech,scu,TECH_LIBS_SLOW) $(call tech,scu,TECH_SRAM_LIB) $(abspath $(BANK_VIEWS_DIR))/scu_bank_slow.lib

$(ECO_STAGE)/edits.tcl: $(ECO_BUILD)/synth/netlist.v $(FLOW_BUILD)/scu/final/scu.v scripts/eco_points.py scripts/eco_cones.py
	mkdir -p $(@D)
	python3 scripts/eco_points.py --routed $(FLOW_BUILD)/scu/final/scu.v --patched $< \
	    --liberty $(call tech,scu,TECH_LIBS_SLOW) --new single_lane --output $@ \
	    > $(@D)/points.log 2>&1 || { tail -5 $(@D)/points.log; rm -f $@; exit 1; }
	@grep '^ECO POINTS:' $(@D)/points.log

# $(call eco_edit,EDITS,OUTPUT FOLDER)
eco_edit = ECO_OUTPUT=$(2) ECO_DB=$(abspath $(FLOW_BUILD)/scu/final/scu.odb) ECO_EDITS=$(1) ECO_LIBS="$(ECO_LIBS)" \
    ECO_SCAN_NEIGHBOUR='u_csr_core.enable$$_DFFE_PP_' ECO_SCAN_CELL=SDFHx1_ASAP7_75t_R \
    $(PNR) $(PNR_OPTIONS) flow/eco/edit.tcl > $(2)/edit.log 2>&1

$(ECO_STAGE)/edited.odb: $(ECO_STAGE)/edits.tcl $(FLOW_BUILD)/scu/final/scu.odb flow/eco/edit.tcl flow/eco/edited_netlist.tcl
	$(call eco_edit,$(abspath $<),$(abspath $(ECO_STAGE))) || { tail -20 $(ECO_STAGE)/edit.log; exit 1; }
	@grep '^ECO ' $(ECO_STAGE)/edit.log

# EQUIVALENCE OF THE EDITED NETLIST
# Against the patched RTL, with the banks as boxes, scan held off and the
# scan outputs left out as in the sign-off
# $(call eco_prove,NETLIST,WORK FOLDER[,PATCHED SOURCES])
eco_prove = $(EQUIV_PROVE) top=scu files=$(or $(3),$(ECO_SRC))/rtl/files.f netlist=$(1) \
    technology=$(FLOW_BUILD)/scu/technology/technology.mk work=$(2) \
    clocks=clk_core,cfg_clk blackboxes=scu_bank $(EQUIV_SCAN_OPTIONS) budget=$(EQUIV_BUDGET_S)

$(ECO_STAGE)/proof.log: $(ECO_STAGE)/edited.odb $(ECO_SRC)/stamp tools/equiv/prove.tcl tools/equiv/job.yaml.in
	$(call eco_prove,$(ECO_STAGE)/edited.v,$(abspath $(ECO_STAGE))/proof) > $@.run 2>&1 || { tail -20 $@.run; exit 1; }
	mv $@.run $@
	@tail -1 $@

.PHONY: eco-points eco-edit eco-prove
eco-points: $(ECO_STAGE)/edits.tcl
eco-edit: $(ECO_STAGE)/edited.odb
eco-prove: $(ECO_STAGE)/proof.log

# LAYOUT OF THE PATCH
$(ECO_STAGE)/eco.odb: $(ECO_STAGE)/proof.log $(ECO_STAGE)/edited.odb flow/eco/eco.tcl flow/eco/held_wires.tcl flow/common/layer_rc.tcl \
    flow/common/global_route_layers.tcl constraints/scu_func.sdc
	ECO_OUTPUT=$(abspath $(ECO_STAGE)) ECO_DB=$(abspath $(ECO_STAGE))/edited.odb ECO_TOUCHED=$(abspath $(ECO_STAGE))/touched.txt ECO_ANCHORS=$(abspath $(ECO_STAGE))/anchors.txt \
	    ECO_LIBS="$(ECO_LIBS)" ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_FILL_WINDOW=$(ECO_FILL_WINDOW) \
	    ECO_SDC=$(abspath constraints/scu_func.sdc) ECO_DONT_USE="$(call tech,scu,TECH_DONT_USE) $(PLACE_DONT_USE)" \
	    FILL_CELLS="$$($(call orfs,scu) print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')" \
	    PLATFORM_DIR=$(PLATFORM_DIR) SET_RC_TCL=$(abspath flow/common/layer_rc.tcl) GLOBAL_ROUTE_LAYERS_TCL=$(abspath flow/common/global_route_layers.tcl) \
	    MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
	    $(PNR) $(PNR_OPTIONS) flow/eco/eco.tcl > $(ECO_STAGE)/eco.log 2>&1 || { tail -20 $(ECO_STAGE)/eco.log; exit 1; }
	@grep '^ECO ' $(ECO_STAGE)/eco.log

# FINAL OUTPUTS OF THE ECO
# The flow's last steps as a variant of the top: its report, the GDS merge,
# the exports, the extraction and the timing on it, as for the release top.
# $(call eco_final,VARIANT,FINAL FOLDER,RESULTS FOLDER)
define eco_final
	$(call orfs,scu) FLOW_VARIANT=$(1) BOTH_CORNERS=1 do-6_final.sdc do-6_report do-gds > $(2)/flow.log 2>&1 \
	    || { tail -30 $(2)/flow.log; exit 1; }
	$(call orfs,scu) FLOW_VARIANT=$(1) BOTH_CORNERS=1 FINAL_OUTPUT=$(abspath $(2)) \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/export_final.tcl run > $(2)/export.log 2>&1 \
	    || { tail -30 $(2)/export.log; exit 1; }
	EXTRACT_DEF=$(2)/scu.def EXTRACT_SPEF=$(2)/scu.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	    EXTRACT_LEFS="$(call tech,scu,TECH_LEF) $(call tech,scu,TECH_CELL_LEFS) $(call tech,scu,TECH_SRAM_LEF) $(BANK_VIEWS_DIR)/scu_bank.lef" \
	    EXTRACT_LIBS="$(call tech,scu,TECH_LIBS_SLOW)" \
	    $(EXTRACTOR) flow/common/extract.tcl > $(2)/extract.log 2>&1 \
	    || { tail -30 $(2)/extract.log; exit 1; }
	$(call orfs,scu) FLOW_VARIANT=$(1) BOTH_CORNERS=1 FINAL_OUTPUT=$(abspath $(2)) \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/final_timing.tcl run > $(2)/timing.log 2>&1 \
	    || { tail -30 $(2)/timing.log; exit 1; }
	cp $(3)/6_final.gds $(2)/scu.gds
	@cat $(2)/summary.rpt
endef

$(ECO_FINAL)/scu.odb: $(ECO_STAGE)/eco.odb $(FINAL_SCRIPTS) flow/scu/config.mk tools/flow.mk
	rm -rf $(ECO_FINAL) $(ECO_RESULTS)
	mkdir -p $(ECO_FINAL) $(ECO_RESULTS)
	cp $< $(ECO_RESULTS)/6_1_fill.odb
	cp flow/common/tree_constraints.tcl $(ECO_RESULTS)/5_route.sdc
	cp flow/common/tree_constraints.tcl $(ECO_RESULTS)/6_1_fill.sdc
	$(call eco_final,eco,$(ECO_FINAL),$(ECO_RESULTS))

.PHONY: eco-layout final-scu_eco
eco-layout: $(ECO_STAGE)/eco.odb
final-scu_eco: $(ECO_FINAL)/scu.odb

# SIGN-OFF OF THE ECO
# signoff/scu_eco_frozen.toml lists the start cells that the ECO removes, for
# the frozen placement. It is written from the stage's list by make
# eco-frozen and committed; the sign-off target fails while it differs from
# the list of this build.
ECO_NEW_REGISTERS := u_csr_core.single_lane*

.PHONY: eco-frozen check-eco-frozen signoff-eco checks-eco
eco-frozen: $(ECO_STAGE)/eco.odb
	python3 scripts/eco_frozen.py --removed $(ECO_STAGE)/removed.txt --new '$(ECO_NEW_REGISTERS)' \
	    --output signoff/scu_eco_frozen.toml

check-eco-frozen: $(ECO_STAGE)/eco.odb
	python3 scripts/eco_frozen.py --removed $(ECO_STAGE)/removed.txt --new '$(ECO_NEW_REGISTERS)' \
	    --output $(ECO_STAGE)/frozen.toml
	@cmp -s $(ECO_STAGE)/frozen.toml signoff/scu_eco_frozen.toml \
	    || { echo "signoff/scu_eco_frozen.toml differs from the cells that this build removed; make eco-frozen writes it"; exit 1; }

signoff-eco: check-eco-frozen $(ECO_FINAL)/scu.odb
	signoff run signoff/scu_eco.toml $(RECORD) --out $(BUILD)/signoff/scu_eco

# The project's checks of the top, on the ECO revision: scan shift through
# every chain, the four-state run, the extraction against the sign-off's,
# flat timing with the four banks in both modes, the port clocks, the SLVT
# share, the read-return stages, the floorplan and scan check, and the
# top's views against flat timing. The stage margins and the RC correlation
# are left out, because the ECO has no placement or tree stage of its own.
ECO_CHECK_SETTINGS = GATE_TOP=$(ECO_FINAL)/scu.v FINAL_scu=$(ECO_FINAL) SCAN_ADDED='$(ECO_NEW_REGISTERS)' \
    SCAN_WORK_scu=$(BUILD)/checks/sim/scan_scu_eco XPROP_WORK_scu=$(BUILD)/checks/sim/xprop_scu_eco \
    EXTRACTION_REFERENCE_scu=$(BUILD)/signoff/scu_eco/parasitics/SS.spef \
    EXTRACTION_LOG_scu=$(BUILD)/checks_timing/extraction_scu_eco.log \
    FLAT_LOG=$(BUILD)/checks_timing/flat_eco FLAT_REFERENCE=$(BUILD)/signoff/scu_eco/report.json \
    PORT_LOG_scu=$(BUILD)/checks_timing/port_clock_scu_eco \
    SLVT_DEF_scu=$(ECO_FINAL)/scu.def SLVT_LOG_scu=$(BUILD)/checks_layout/slvt_scu_eco.log \
    PASSTHROUGH_DEF_scu=$(ECO_FINAL)/scu.def PASSTHROUGH_LOG_scu=$(BUILD)/checks_layout/passthrough_scu_eco.log \
    FLOORPLAN_DEF_scu=$(ECO_FINAL)/scu.def FLOORPLAN_LOG_scu=$(BUILD)/checks_layout/floorplan_scu_eco.log \
    VIEW_NETLIST_scu=$(ECO_FINAL)/scu.v VIEW_SPEF_scu=$(ECO_FINAL)/scu.spef VIEW_DB_scu=$(ECO_FINAL)/scu.odb \
    VIEWS_scu=$(ECO_VIEWS_DIR) VIEW_TARGET_scu=views-scu_eco VIEW_CHECK_BUILD=$(BUILD)/checks_views/eco
ECO_CHECKS := check-scan-scu check-xprop-scu check-extraction-scu check-flat-timing check-port-clock-scu \
    check-slvt-scu check-passthrough-scu check-floorplan-scu check-view-boundary

checks-eco:
	$(call run_checks,$(ECO_CHECKS),$(ECO_CHECK_SETTINGS),-eco)

# BAD INPUT OF THE ECO'S SCAN CHECK
# The ECO revision's netlist with its new register bypassed in the chain must
# fail the scan check with the message on the case's first line
ECO_SCAN_CASE := tests/cases/eco_scan_register_bypassed.py
CHECK_CASES += check-cases-eco

.PHONY: check-cases-eco
check-cases-eco: SCAN_ADDED = $(ECO_NEW_REGISTERS)
check-cases-eco: $(CHECK_SIM_CELLS)
	@work=$(CHECK_SIM_BUILD)/cases/eco_scan_register_bypassed; mkdir -p $$work; \
	expected=$$(head -1 $(ECO_SCAN_CASE) | sed -n 's/^# expect: //p'); \
	if ! python3 $(ECO_SCAN_CASE) < $(ECO_FINAL)/scu.v > $$work/scu.v || cmp -s $(ECO_FINAL)/scu.v $$work/scu.v; then \
	    echo "FAIL eco_scan_register_bypassed: the patch does not apply to $(ECO_FINAL)/scu.v"; exit 1; \
	fi; \
	( $(call scan_check,scu,$$work/scu.v,$(GATE_BANK),$$work) ) > $$work/check.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "FAIL eco_scan_register_bypassed: the check passed"; exit 1; fi; \
	if grep -qF -- "$$expected" $$work/check.log && tail -1 $$work/check.log | grep -q ' FAIL '; then \
	    echo "pass eco_scan_register_bypassed: $$(grep -m1 -F -- "$$expected" $$work/check.log)"; \
	else \
	    echo "FAIL eco_scan_register_bypassed: no failure matching '$$expected', see $$work/check.log"; exit 1; \
	fi

# BAD INPUT OF THE ECO'S PROOF
# The edits with one patch point left out must fail the proof of the edited
# netlist against the patched RTL, in one attempt, since no attempt of the
# search can prove them
ECO_PROOF_CASE := tests/cases/eco_point_dropped.sed
CHECK_CASES += check-cases-eco-proof

.PHONY: check-cases-eco-proof
check-cases-eco-proof: $(ECO_STAGE)/edits.tcl $(ECO_SRC)/stamp
	@work=$(abspath $(BUILD))/checks/cases/eco_point_dropped; rm -rf $$work; mkdir -p $$work; \
	expected=$$(head -1 $(ECO_PROOF_CASE) | sed -n 's/^# expect: //p'); \
	sed -f $(ECO_PROOF_CASE) $(ECO_STAGE)/edits.tcl > $$work/edits.tcl; \
	if cmp -s $(ECO_STAGE)/edits.tcl $$work/edits.tcl; then \
	    echo "FAIL eco_point_dropped: the case does not change $(ECO_STAGE)/edits.tcl"; exit 1; \
	fi; \
	$(call eco_edit,$$work/edits.tcl,$$work) || { echo "FAIL eco_point_dropped: the edits did not apply"; exit 1; }; \
	$(call eco_prove,$$work/edited.v,$$work/proof) attempts=1 > $$work/check.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "FAIL eco_point_dropped: the proof passed"; exit 1; fi; \
	if tail -1 $$work/check.log | grep -qF -- "$$expected"; then \
	    echo "pass eco_point_dropped: $$(grep -m1 'equivalence of' $$work/check.log)"; \
	else \
	    echo "FAIL eco_point_dropped: no failure matching '$$expected', see $$work/check.log"; exit 1; \
	fi
