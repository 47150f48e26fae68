# SINGLE-LANE ECO
# The ECO's RTL and bench are the released ones with the patches of eco/
# applied to copies under the build folder. The released sources stay as
# they are, so make still rebuilds the release from them.
ECO_BUILD ?= $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SIM_RUNS ?= $(SIM_RUNS) single_lane:1 single_lane:2

.PHONY: eco-src eco-sim

$(ECO_SRC)/stamp: $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	sed 's#^rtl/#$(ECO_SRC)/rtl/#' rtl/files.f > $(ECO_SRC)/rtl/files.f
	touch $@

eco-src: $(ECO_SRC)/stamp

# The bench's runs on the patched RTL, those of the release and the
# single-lane runs, and the latency bench
eco-sim: $(ECO_SRC)/stamp
	$(MAKE) --no-print-directory sim SIM_FILES=$(ECO_SRC)/rtl/files.f SIM_TB=$(ECO_SRC)/tb \
	    SIM_BUILD=$(ECO_BUILD)/sim SIM_CACHE=$(ECO_BUILD)/sim/cache SIM_RUNS="$(ECO_SIM_RUNS)"

# SYNTHESIS OF THE PATCHED TOP
# As the release's top, against the bank's views of the release build
$(ECO_BUILD)/synth/netlist.v: $(ECO_SRC)/stamp $(FLOW_BUILD)/scu/technology/technology.mk $(BANK_VIEW_LIBS)
	mkdir -p $(ECO_BUILD)/synth
	$(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_OPTIONS) top=scu files=$(ECO_SRC)/rtl/files.f \
	    sdc=constraints/scu_func.sdc technology=$(FLOW_BUILD)/scu/technology/technology.tcl \
	    output=$(ECO_BUILD)/synth parameters= setup_uncertainty=$(SYNTH_SETUP_UNCERTAINTY) \
	    libs=$(subst $(eval) ,$(comma),$(strip $(BANK_VIEW_LIBS))) blackboxes=scu_bank \
	    > $(ECO_BUILD)/synth/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/synth/synth.log; exit 1; }
	@grep FLOW-040 $(ECO_BUILD)/synth/synth.log || true

.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/synth/netlist.v

# The registers whose next state the new bit reaches, and the cells of their
# fan-in cones in the patched and the released netlists, which bound the
# cells that the ECO adds and removes
.PHONY: eco-cones
eco-cones: $(ECO_BUILD)/synth/netlist.v
	python3 scripts/eco_cones.py --patched $(ECO_BUILD)/synth/netlist.v --new 'single_lane' \
	    --released $(FLOW_BUILD)/scu/synth/netlist.v --released $(FLOW_BUILD)/scu/final/scu.v

# LAYOUT STAGE ON THE RELEASE'S ROUTED TOP
# The edits come from the patched netlist; the stage works on a copy of the
# release build's final top. It is not yet part of make signoff: its new
# cones still miss setup (record "Single-lane ECO trial").
ECO_DENSITY ?= 0.2
ECO_LAYOUT := $(ECO_BUILD)/layout

$(ECO_LAYOUT)/edits.tcl: $(ECO_BUILD)/synth/netlist.v scripts/eco_patch.py scripts/eco_cones.py
	mkdir -p $(@D)
	python3 scripts/eco_patch.py --patched $< --new single_lane --output $@

.PHONY: eco-layout
eco-layout: $(ECO_LAYOUT)/edits.tcl $(FLOW_BUILD)/scu/final/scu.odb flow/eco/eco.tcl
	cp $(FLOW_BUILD)/scu/final/scu.odb $(ECO_LAYOUT)/start.odb
	ECO_OUTPUT=$(abspath $(ECO_LAYOUT)) ECO_DB=$(abspath $(ECO_LAYOUT))/start.odb ECO_EDITS=$(abspath $<) \
	    ECO_LIBS="$(call tech,scu,TECH_LIBS_SLOW) $(call tech,scu,TECH_SRAM_LIB) $(abspath $(BANK_VIEWS_DIR))/scu_bank_slow.lib" \
	    ECO_SCAN_NEIGHBOUR='u_csr_core.enable$$_DFFE_PP_' ECO_SCAN_CELL=SDFHx1_ASAP7_75t_R ECO_DENSITY=$(ECO_DENSITY) \
	    FILL_CELLS="$$($(call orfs,scu) print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')" \
	    PLATFORM_DIR=$(PLATFORM_DIR) SET_RC_TCL=$(abspath flow/common/layer_rc.tcl) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	    $(PNR) $(PNR_OPTIONS) flow/eco/eco.tcl > $(ECO_LAYOUT)/eco.log 2>&1 || { tail -20 $(ECO_LAYOUT)/eco.log; exit 1; }
	@grep '^ECO ' $(ECO_LAYOUT)/eco.log
