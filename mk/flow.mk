# SYNTHESIS AND PLACEMENT OF BOTH LEVELS
# A stage is redone only when the content of its inputs changes: each stage
# keeps a hash of its inputs and settings in inputs.sha, which is rewritten
# only when the hash differs.

FLOW_BUILD ?= $(BUILD)
PROJECT_ROOT := $(abspath .)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RTL_FILE_LIST ?= rtl/files.f
RTL_FILES = $(shell grep -v '^\s*\(#\|//\|$$\)' $(RTL_FILE_LIST))
BANK_PARAMETERS ?=
FLOW_COMMON := $(wildcard flow/common/*.tcl)

.PHONY: synth-scu_bank place-scu_bank views-scu_bank synth-scu place-scu FORCE
.PRECIOUS: $(FLOW_BUILD)/%/technology/inputs.sha $(FLOW_BUILD)/%/technology/technology.mk
FORCE:

# $(call refresh_stamp,STAMP,FILES,SETTINGS)
define refresh_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) | cut -c1-64; echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

# TECHNOLOGY SET-UP
# Generated from the installed kit into each level's folder
$(FLOW_BUILD)/%/technology/inputs.sha: FORCE
	$(call refresh_stamp,$@,flow/common/technology.tcl,$(PLATFORM_DIR))

$(FLOW_BUILD)/%/technology/technology.mk: $(FLOW_BUILD)/%/technology/inputs.sha
	tclsh flow/common/technology.tcl $(PLATFORM_DIR) $(@D)

# SYNTHESIS
# $(1) level, $(2) parameters, $(3) extra Liberty files, $(4) black boxes
define synth_rules
$(FLOW_BUILD)/$(1)/synth/inputs.sha: FORCE
	$$(call refresh_stamp,$$@,$(RTL_FILE_LIST) $$(RTL_FILES) constraints/$(1)_func.sdc $(SYNTH_SCRIPT) tools/flow.mk $(FLOW_BUILD)/$(1)/technology/technology.mk $(3),$(2))

$(FLOW_BUILD)/$(1)/synth/netlist.v: $(FLOW_BUILD)/$(1)/synth/inputs.sha $(FLOW_BUILD)/$(1)/technology/technology.mk $(3)
	$(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_OPTIONS) top=$(1) files=$(RTL_FILE_LIST) \
	    sdc=constraints/$(1)_func.sdc technology=$(FLOW_BUILD)/$(1)/technology/technology.tcl \
	    output=$(FLOW_BUILD)/$(1)/synth parameters=$(2) libs=$(subst $(eval) ,$(comma),$(strip $(3))) blackboxes=$(4) \
	    > $(FLOW_BUILD)/$(1)/synth/synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/synth/synth.log; exit 1; }
	@grep FLOW-040 $(FLOW_BUILD)/$(1)/synth/synth.log || true
endef
comma := ,

# PLACEMENT
# The flow starts from the synthesized netlist and runs floorplan, macro
# placement, taps, grid, global placement, scan stitching, repair and
# detailed placement.
define place_rules
$(FLOW_BUILD)/$(1)/place/inputs.sha: FORCE
	$$(call refresh_stamp,$$@,$(FLOW_BUILD)/$(1)/synth/netlist.v constraints/$(1)_func.sdc $(FLOW_COMMON) $$(wildcard flow/$(1)/*) tools/flow.mk mk/flow.mk $(FLOW_BUILD)/$(1)/technology/technology.mk $(2),)

$(FLOW_BUILD)/$(1)/place/placed.odb: $(FLOW_BUILD)/$(1)/place/inputs.sha $(FLOW_BUILD)/$(1)/synth/netlist.v
	rm -rf $(FLOW_BUILD)/$(1)/orfs
	mkdir -p $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base $(FLOW_BUILD)/$(1)/place
	cp $(FLOW_BUILD)/$(1)/synth/netlist.v $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v
	cp constraints/$(1)_func.sdc $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.sdc
	$$(call orfs_steps,$(1),do-1_synth)
	cp constraints/$(1)_func.sdc $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_synth.sdc
	$$(call orfs_steps,$(1),do-2_1_floorplan)
	cp constraints/$(1)_func.sdc $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/2_1_floorplan.sdc
	$$(call orfs_steps,$(1),do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc do-place)
	$$(call orfs,$(1)) RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/export_place.tcl run > $(FLOW_BUILD)/$(1)/place/export.log 2>&1 \
	    || { tail -30 $(FLOW_BUILD)/$(1)/place/export.log; exit 1; }
	@cat $(FLOW_BUILD)/$(1)/place/summary.rpt
endef

# $(call orfs_steps,LEVEL,STEPS)
# The flow rewrites the constraints after synthesis and floorplan, and the
# rewritten file has lost the derates and the case analysis; the committed
# file is put back after each of those two steps.
orfs_steps = $(call orfs,$(1)) $(2) >> $(FLOW_BUILD)/$(1)/place/flow.log 2>&1 \
    || { tail -30 $(FLOW_BUILD)/$(1)/place/flow.log; exit 1; }

# $(call orfs,LEVEL)
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_OPTIONS) \
    DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
    WORK_HOME=$(abspath $(FLOW_BUILD)/$(1)/orfs) \
    PROJECT_ROOT=$(PROJECT_ROOT) \
    TECH_MK=$(abspath $(FLOW_BUILD)/$(1)/technology/technology.mk) \
    LEVEL_NETLIST=$(abspath $(FLOW_BUILD)/$(1)/synth/netlist.v) \
    PLACE_OUTPUT=$(abspath $(FLOW_BUILD)/$(1)/place) \
    BANK_VIEWS=$(abspath $(FLOW_BUILD)/scu_bank/views) \
    DONT_USE_CELLS="$$(sed -n 's/^TECH_DONT_USE := //p' $(FLOW_BUILD)/$(1)/technology/technology.mk) $(PLACE_DONT_USE)"

# Repair took the HB delay cells as buffers on long nets; they stay barred
# until hold repair after the clock tree
PLACE_DONT_USE := HB*

# BANK VIEWS
# Abstract and timing views of the placed bank, one session per corner
BANK_VIEWS_DIR := $(FLOW_BUILD)/scu_bank/views
BANK_TECH := $(FLOW_BUILD)/scu_bank/technology/technology.mk

$(BANK_VIEWS_DIR)/scu_bank_slow.lib $(BANK_VIEWS_DIR)/scu_bank.lef: $(FLOW_BUILD)/scu_bank/place/placed.odb flow/scu_bank/views.tcl
	mkdir -p $(BANK_VIEWS_DIR)
	grep -v '^set_driving_cell' constraints/scu_bank_func.sdc > $(BANK_VIEWS_DIR)/views.sdc
	for corner in slow typical fast; do \
	    VIEW_CORNER=$$corner VIEW_OUTPUT=$(abspath $(BANK_VIEWS_DIR)) VIEW_DB=$(abspath $(FLOW_BUILD)/scu_bank/place/placed.odb) \
	    VIEW_SDC=$(abspath $(BANK_VIEWS_DIR)/views.sdc) PLATFORM_DIR=$(PLATFORM_DIR) \
	    VIEW_LIBS="$$(sed -n "s/^TECH_LIBS_$${corner^^} := //p" $(BANK_TECH)) $$(sed -n 's/^TECH_SRAM_LIB := //p' $(BANK_TECH))" \
	    $(PNR) $(PNR_OPTIONS) flow/scu_bank/views.tcl > $(BANK_VIEWS_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(BANK_VIEWS_DIR)/$$corner.log; exit 1; }; \
	done

views-scu_bank: $(BANK_VIEWS_DIR)/scu_bank_slow.lib

# LEVELS
BANK_VIEW_LIBS = $(FLOW_BUILD)/scu_bank/views/scu_bank_slow.lib
$(eval $(call synth_rules,scu_bank,$(BANK_PARAMETERS),))
$(eval $(call place_rules,scu_bank,))
$(eval $(call synth_rules,scu,,$(BANK_VIEW_LIBS),scu_bank))
$(eval $(call place_rules,scu,$(BANK_VIEW_LIBS) $(FLOW_BUILD)/scu_bank/views/scu_bank.lef))

synth-scu_bank: $(FLOW_BUILD)/scu_bank/synth/netlist.v
place-scu_bank: $(FLOW_BUILD)/scu_bank/place/placed.odb
synth-scu: $(FLOW_BUILD)/scu/synth/netlist.v
place-scu: $(FLOW_BUILD)/scu/place/placed.odb
