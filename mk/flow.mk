# SYNTHESIS AND PLACEMENT OF BOTH LEVELS
# A stage is redone only when the content of its inputs changes: each stage
# keeps a hash of its inputs and settings in inputs.sha, which is rewritten
# only when the hash differs. The hash is taken once the inputs are built,
# so a clean build does not redo a stage on the next call.

FLOW_BUILD ?= $(BUILD)
PROJECT_ROOT := $(abspath .)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RTL_FILE_LIST ?= rtl/files.f
RTL_FILES = $(shell grep -v '^\s*\(#\|//\|$$\)' $(RTL_FILE_LIST))
# The bank's stamp holds only the files that the bank's description lists,
# so a change in the top's RTL leaves the bank's layout as it is
RTL_FILES_scu_bank = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/scu_bank.json"))["files"]))')
RTL_FILES_scu = $(RTL_FILES)
BANK_PARAMETERS ?=
TREE_SCRIPTS := flow/common/pre_tree.tcl flow/common/post_tree.tcl flow/common/scan_reorder.tcl flow/common/tree_constraints.tcl flow/common/hold_repair.tcl flow/common/stages.mk $(wildcard tools/repair_settings.tcl)
ROUTE_SCRIPTS := flow/common/global_route_layers.tcl flow/common/post_global_route.tcl flow/common/tree_constraints.tcl flow/common/hold_repair.tcl flow/common/stages.mk $(wildcard tools/route_settings.tcl tools/repair_settings.tcl tools/route_markers.tcl)
FINAL_SCRIPTS := flow/common/export_final.tcl flow/common/extract.tcl flow/common/final_timing.tcl flow/common/tree_constraints.tcl
# The layouts are extracted on OpenROAD with the kit's rules, as the sign-off
# extracts them. The layout tool's own extraction read 7.6% more wire
# capacitance on the same bank layout and rules.
EXTRACTOR ?= openroad -exit -no_init -threads 1
VIEW_SCRIPT := flow/common/views.tcl
FLOW_COMMON := $(filter-out $(TREE_SCRIPTS) $(ROUTE_SCRIPTS) $(FINAL_SCRIPTS) $(VIEW_SCRIPT),$(wildcard flow/common/*.tcl))

.PHONY: synth-scu_bank place-scu_bank cts-scu_bank route-scu_bank final-scu_bank views-scu_bank early-views-scu_bank picture-scu_bank
.PHONY: synth-scu early-synth-scu place-scu cts-scu route-scu final-scu picture-scu FORCE
.PRECIOUS: $(FLOW_BUILD)/%/technology/inputs.sha $(FLOW_BUILD)/%/technology/technology.mk
FORCE:

# A stage that fails must leave no database that the next call takes as built
.DELETE_ON_ERROR:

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
# Synthesis times every path against the constraints' 28 ps of setup
# uncertainty plus the 70 ps that placement must leave
SYNTH_SETUP_UNCERTAINTY := 98

# $(1) level, $(2) parameters, $(3) extra Liberty files, $(4) black boxes,
# $(5) output folder in the level's
define synth_rules
$(FLOW_BUILD)/$(1)/$(5)/inputs.sha: FORCE $(FLOW_BUILD)/$(1)/technology/technology.mk $(3)
	$$(call refresh_stamp,$$@,$$(RTL_FILES_$(1)) constraints/$(1)_func.sdc $(SYNTH_SCRIPT) tools/flow.mk $(FLOW_BUILD)/$(1)/technology/technology.mk $(3),$(2) $(SYNTH_SETUP_UNCERTAINTY))

$(FLOW_BUILD)/$(1)/$(5)/netlist.v: $(FLOW_BUILD)/$(1)/$(5)/inputs.sha $(FLOW_BUILD)/$(1)/technology/technology.mk $(3)
	$(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_OPTIONS) top=$(1) files=$(RTL_FILE_LIST) \
	    sdc=constraints/$(1)_func.sdc technology=$(FLOW_BUILD)/$(1)/technology/technology.tcl \
	    output=$(FLOW_BUILD)/$(1)/$(5) parameters=$(2) setup_uncertainty=$(SYNTH_SETUP_UNCERTAINTY) libs=$(subst $(eval) ,$(comma),$(strip $(3))) blackboxes=$(4) \
	    > $(FLOW_BUILD)/$(1)/$(5)/synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/$(5)/synth.log; exit 1; }
	@grep FLOW-040 $(FLOW_BUILD)/$(1)/$(5)/synth.log || true
endef
comma := ,

# PLACEMENT
# The flow starts from the synthesized netlist and runs floorplan, macro
# placement, taps, grid, global placement, scan stitching, repair and
# detailed placement.
define place_rules
$(FLOW_BUILD)/$(1)/place/inputs.sha: FORCE $(FLOW_BUILD)/$(1)/synth/netlist.v $(2)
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
# Each stage of the flow loads the wire estimates from LAYER_PARASITICS_FILE
# and otherwise takes the kit's; the project's own scripts read SET_RC_TCL.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_OPTIONS) $(ORFS_OPTIONS_$(1)) \
    DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
    WORK_HOME=$(abspath $(FLOW_BUILD)/$(1)/orfs) \
    PROJECT_ROOT=$(PROJECT_ROOT) \
    SET_RC_TCL=$(PROJECT_ROOT)/flow/common/layer_rc.tcl \
    LAYER_PARASITICS_FILE=$(PROJECT_ROOT)/flow/common/layer_rc.tcl \
    TECH_MK=$(abspath $(FLOW_BUILD)/$(1)/technology/technology.mk) \
    LEVEL_NETLIST=$(abspath $(FLOW_BUILD)/$(1)/synth/netlist.v) \
    PLACE_OUTPUT=$(abspath $(FLOW_BUILD)/$(1)/place) \
    BANK_VIEWS=$(abspath $(FLOW_BUILD)/scu_bank/views) \
    BANK_GDS=$(abspath $(FLOW_BUILD)/scu_bank/final/scu_bank.gds) \
    DONT_USE_CELLS="$$(sed -n 's/^TECH_DONT_USE := //p' $(FLOW_BUILD)/$(1)/technology/technology.mk) $(PLACE_DONT_USE)"

# Repair took the HB delay cells as buffers on long nets; they stay barred
# until hold repair after the clock tree
PLACE_DONT_USE := HB*

# CLOCK TREE, ROUTING AND FINAL LAYOUT
# Each stage starts from the saved database of the stage before, copied into
# the flow's results under the name that the flow expects. The flow loads
# both corners from the tree on. Behind the tree the constraints must count
# port budgets from the mean clock arrival, so the later stages read the
# committed file through flow/common/tree_constraints.tcl.
layout_results = $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base

# $(call layout_steps,LEVEL,STAGE,STEPS)
layout_steps = $(call orfs,$(1)) BOTH_CORNERS=1 \
    TREE_OUTPUT=$(abspath $(FLOW_BUILD)/$(1)/cts) ROUTE_OUTPUT=$(abspath $(FLOW_BUILD)/$(1)/route) \
    $(3) >> $(FLOW_BUILD)/$(1)/$(2)/flow.log 2>&1 || { tail -30 $(FLOW_BUILD)/$(1)/$(2)/flow.log; exit 1; }

# $(2) holds the views of blocks that the level uses from the tree on
define layout_rules
$(FLOW_BUILD)/$(1)/cts/inputs.sha: FORCE $(FLOW_BUILD)/$(1)/place/placed.odb $(2)
	$$(call refresh_stamp,$$@,$(FLOW_BUILD)/$(1)/place/placed.odb constraints/$(1)_func.sdc $(TREE_SCRIPTS) flow/$(1)/config.mk tools/flow.mk $(FLOW_BUILD)/$(1)/technology/technology.mk $(2),)

$(FLOW_BUILD)/$(1)/cts/cts.odb: $(FLOW_BUILD)/$(1)/cts/inputs.sha
	mkdir -p $(call layout_results,$(1))
	rm -f $(FLOW_BUILD)/$(1)/cts/flow.log
	cp $(FLOW_BUILD)/$(1)/place/placed.odb $(call layout_results,$(1))/3_place.odb
	cp constraints/$(1)_func.sdc $(call layout_results,$(1))/3_place.sdc
	$$(call layout_steps,$(1),cts,do-4_1_cts do-4_cts)
	cp $(call layout_results,$(1))/4_cts.odb $$@
	@cat $(FLOW_BUILD)/$(1)/cts/summary.rpt

$(FLOW_BUILD)/$(1)/route/inputs.sha: FORCE $(FLOW_BUILD)/$(1)/cts/cts.odb
	$$(call refresh_stamp,$$@,$(FLOW_BUILD)/$(1)/cts/cts.odb constraints/$(1)_func.sdc $(ROUTE_SCRIPTS) flow/$(1)/config.mk tools/flow.mk $(2),)

$(FLOW_BUILD)/$(1)/route/route.odb: $(FLOW_BUILD)/$(1)/route/inputs.sha
	mkdir -p $(FLOW_BUILD)/$(1)/route
	rm -f $(FLOW_BUILD)/$(1)/route/flow.log
	cp $(FLOW_BUILD)/$(1)/cts/cts.odb $(call layout_results,$(1))/4_cts.odb
	cp flow/common/tree_constraints.tcl $(call layout_results,$(1))/4_cts.sdc
	$$(call layout_steps,$(1),route,do-5_1_grt)
	@cat $(FLOW_BUILD)/$(1)/route/global_route.rpt
	cp $(call layout_results,$(1))/5_1_grt.odb $(FLOW_BUILD)/$(1)/route/global_route.odb
	cp flow/common/tree_constraints.tcl $(call layout_results,$(1))/5_1_grt.sdc
	$$(call layout_steps,$(1),route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	cp $(call layout_results,$(1))/5_route.odb $$@

$(FLOW_BUILD)/$(1)/final/inputs.sha: FORCE $(FLOW_BUILD)/$(1)/route/route.odb $(3)
	$$(call refresh_stamp,$$@,$(FLOW_BUILD)/$(1)/route/route.odb constraints/$(1)_func.sdc $(FINAL_SCRIPTS) flow/$(1)/config.mk tools/flow.mk $(2) $(3),)

$(FLOW_BUILD)/$(1)/final/$(1).odb $(FLOW_BUILD)/$(1)/final/$(1).gds &: $(FLOW_BUILD)/$(1)/final/inputs.sha
	mkdir -p $(FLOW_BUILD)/$(1)/final
	rm -f $(FLOW_BUILD)/$(1)/final/flow.log
	cp $(FLOW_BUILD)/$(1)/route/route.odb $(call layout_results,$(1))/5_route.odb
	cp flow/common/tree_constraints.tcl $(call layout_results,$(1))/5_route.sdc
	$$(call layout_steps,$(1),final,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	$$(call orfs,$(1)) BOTH_CORNERS=1 FINAL_OUTPUT=$(abspath $(FLOW_BUILD)/$(1)/final) \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/export_final.tcl run > $(FLOW_BUILD)/$(1)/final/export.log 2>&1 \
	    || { tail -30 $(FLOW_BUILD)/$(1)/final/export.log; exit 1; }
	EXTRACT_DEF=$(FLOW_BUILD)/$(1)/final/$(1).def EXTRACT_SPEF=$(FLOW_BUILD)/$(1)/final/$(1).spef PLATFORM_DIR=$(PLATFORM_DIR) \
	    EXTRACT_LEFS="$$$$(sed -n -e 's/^TECH_LEF := //p' -e 's/^TECH_CELL_LEFS := //p' -e 's/^TECH_SRAM_LEF := //p' $(FLOW_BUILD)/$(1)/technology/technology.mk) $(filter %.lef,$(2))" \
	    EXTRACT_LIBS="$$$$(sed -n 's/^TECH_LIBS_SLOW := //p' $(FLOW_BUILD)/$(1)/technology/technology.mk)" \
	    $(EXTRACTOR) flow/common/extract.tcl > $(FLOW_BUILD)/$(1)/final/extract.log 2>&1 \
	    || { tail -30 $(FLOW_BUILD)/$(1)/final/extract.log; exit 1; }
	$$(call orfs,$(1)) BOTH_CORNERS=1 FINAL_OUTPUT=$(abspath $(FLOW_BUILD)/$(1)/final) \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/final_timing.tcl run > $(FLOW_BUILD)/$(1)/final/timing.log 2>&1 \
	    || { tail -30 $(FLOW_BUILD)/$(1)/final/timing.log; exit 1; }
	cp $(call layout_results,$(1))/6_final.gds $(FLOW_BUILD)/$(1)/final/$(1).gds
	@cat $(FLOW_BUILD)/$(1)/final/summary.rpt
endef

# BANK VIEWS
# Abstract and timing views of the bank for the top, one session per corner.
# The top's synthesis and layout read only the views of the routed bank with
# its extracted wires. They follow the bank's final database, so a top built
# in an empty folder builds the bank to its final layout first.
BANK_VIEWS_DIR := $(FLOW_BUILD)/scu_bank/views
BANK_TECH := $(FLOW_BUILD)/scu_bank/technology/technology.mk
BANK_FINAL := $(FLOW_BUILD)/scu_bank/final/scu_bank.odb

# $(call bank_views,DATABASE,SPEF,FOLDER)
define bank_views
	mkdir -p $(3)
	grep -v '^set_driving_cell' constraints/scu_bank_func.sdc > $(3)/views.sdc
	for corner in slow typical fast; do \
	    VIEW_CORNER=$$corner VIEW_OUTPUT=$(abspath $(3)) VIEW_DB=$(abspath $(1)) \
	    VIEW_SPEF=$(2) VIEW_SDC=$(abspath $(3)/views.sdc) PLATFORM_DIR=$(PLATFORM_DIR) \
	    VIEW_LIBS="$$(sed -n "s/^TECH_LIBS_$${corner^^} := //p" $(BANK_TECH)) $$(sed -n 's/^TECH_SRAM_LIB := //p' $(BANK_TECH))" \
	    $(PNR) $(PNR_OPTIONS) $(VIEW_SCRIPT) > $(3)/$$corner.log 2>&1 \
	    || { tail -20 $(3)/$$corner.log; exit 1; }; \
	done
endef

$(BANK_VIEWS_DIR)/scu_bank_slow.lib $(BANK_VIEWS_DIR)/scu_bank_typical.lib $(BANK_VIEWS_DIR)/scu_bank_fast.lib $(BANK_VIEWS_DIR)/scu_bank.lef &: $(BANK_FINAL) $(VIEW_SCRIPT)
	$(call bank_views,$(BANK_FINAL),$(abspath $(FLOW_BUILD)/scu_bank/final/scu_bank.spef),$(BANK_VIEWS_DIR))

views-scu_bank: $(BANK_VIEWS_DIR)/scu_bank_slow.lib

# EARLY BANK VIEWS
# The same views of the placed bank, with estimated wires, for the top's
# early sign-off in CI, which runs before the bank is routed. Only the early
# synthesis of the top (early_synth) reads them, never its layout.
BANK_EARLY_VIEWS_DIR := $(FLOW_BUILD)/scu_bank/early_views

$(BANK_EARLY_VIEWS_DIR)/scu_bank_slow.lib $(BANK_EARLY_VIEWS_DIR)/scu_bank_typical.lib $(BANK_EARLY_VIEWS_DIR)/scu_bank_fast.lib $(BANK_EARLY_VIEWS_DIR)/scu_bank.lef &: $(FLOW_BUILD)/scu_bank/place/placed.odb $(VIEW_SCRIPT)
	$(call bank_views,$(FLOW_BUILD)/scu_bank/place/placed.odb,,$(BANK_EARLY_VIEWS_DIR))

early-views-scu_bank: $(BANK_EARLY_VIEWS_DIR)/scu_bank_slow.lib

# LEVELS
BANK_VIEW_LIBS = $(BANK_VIEWS_DIR)/scu_bank_slow.lib
BANK_EARLY_LIBS = $(BANK_EARLY_VIEWS_DIR)/scu_bank_slow.lib
$(eval $(call synth_rules,scu_bank,$(BANK_PARAMETERS),,,synth))
$(eval $(call place_rules,scu_bank,))
$(eval $(call layout_rules,scu_bank))
$(eval $(call synth_rules,scu,,$(BANK_VIEW_LIBS),scu_bank,synth))
$(eval $(call synth_rules,scu,,$(BANK_EARLY_LIBS),scu_bank,early_synth))
$(eval $(call place_rules,scu,$(BANK_VIEW_LIBS) $(FLOW_BUILD)/scu_bank/views/scu_bank.lef))
$(eval $(call layout_rules,scu,$(BANK_VIEW_LIBS) $(FLOW_BUILD)/scu_bank/views/scu_bank_fast.lib $(FLOW_BUILD)/scu_bank/views/scu_bank.lef,$(FLOW_BUILD)/scu_bank/final/scu_bank.gds))

synth-scu_bank: $(FLOW_BUILD)/scu_bank/synth/netlist.v
place-scu_bank: $(FLOW_BUILD)/scu_bank/place/placed.odb
cts-scu_bank: $(FLOW_BUILD)/scu_bank/cts/cts.odb
route-scu_bank: $(FLOW_BUILD)/scu_bank/route/route.odb
final-scu_bank: $(FLOW_BUILD)/scu_bank/final/scu_bank.odb
synth-scu: $(FLOW_BUILD)/scu/synth/netlist.v
early-synth-scu: $(FLOW_BUILD)/scu/early_synth/netlist.v
place-scu: $(FLOW_BUILD)/scu/place/placed.odb
cts-scu: $(FLOW_BUILD)/scu/cts/cts.odb
route-scu: $(FLOW_BUILD)/scu/route/route.odb
final-scu: $(FLOW_BUILD)/scu/final/scu.odb

# PICTURES OF THE ROUTED LEVELS
# In 32 colours, which keeps the file small enough to commit
define picture_rules
$(FLOW_BUILD)/$(1)/final/$(1).png: $(FLOW_BUILD)/$(1)/final/$(1).odb flow/common/picture.tcl
	PICTURE_LEFS="$$$$(sed -n 's/^TECH_\(LEF\|CELL_LEFS\|SRAM_LEF\) := //p' $(FLOW_BUILD)/$(1)/technology/technology.mk) $(2)" \
	    PICTURE_DEF=$(FLOW_BUILD)/$(1)/final/$(1).def PICTURE_PNG=$$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash flow/common/picture.tcl > $(FLOW_BUILD)/$(1)/final/picture.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/$(1)/final/picture.log; exit 1; }
	convert $$@ -resize 480x -colors 32 PNG8:$$@

picture-$(1): $(FLOW_BUILD)/$(1)/final/$(1).png
endef
$(eval $(call picture_rules,scu_bank,))
$(eval $(call picture_rules,scu,$(abspath $(FLOW_BUILD)/scu_bank/views/scu_bank.lef)))

# BUMP FEED POINTS
# The top's sign-off power sources follow its M9 straps
.PHONY: bumps-scu
bumps-scu: $(FLOW_BUILD)/scu/final/scu.def
	python3 flow/scu/bump_sources.py $< signoff/scu_bumps.toml
