# HAND-OFF
# Everything that chip integration takes, gathered into $(BUILD)/handoff from
# the final layouts of both levels. The target packs the layouts as the run
# that signs off left them in $(FLOW_BUILD) and starts no stage of the flow,
# so a missing layout stops it instead of being rebuilt from newer sources.
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := scu_bank scu
HANDOFF_CORNERS := slow typical fast
TOP_VIEWS_DIR := $(FLOW_BUILD)/scu/views
TOP_TECH := $(FLOW_BUILD)/scu/technology/technology.mk

.PHONY: handoff views-scu views-scu_eco views-scu_meco

# TOP VIEWS
# Written as the bank's are, with the bank's view of the same corner. The
# bank's views must come from its final layout.
# $(call top_views,FINAL,VIEWS)
define top_views
	@test -s $(1)/scu.odb || { echo "no final layout in $(1)"; exit 1; }
	@for view in scu_bank.lef $(foreach corner,$(HANDOFF_CORNERS),scu_bank_$(corner).lib); do \
	    [ $(BANK_VIEWS_DIR)/$$view -nt $(FLOW_BUILD)/scu_bank/final/scu_bank.odb ] \
	    || { echo "$(BANK_VIEWS_DIR)/$$view is missing or older than the bank's final layout"; exit 1; }; \
	done
	mkdir -p $(2)
	grep -v '^set_driving_cell' constraints/scu_func.sdc > $(2)/views.sdc
	for corner in $(HANDOFF_CORNERS); do \
	    VIEW_CORNER=$$corner VIEW_OUTPUT=$(abspath $(2)) VIEW_DB=$(abspath $(1)/scu.odb) \
	    VIEW_SPEF=$(abspath $(1)/scu.spef) VIEW_SDC=$(abspath $(2)/views.sdc) PLATFORM_DIR=$(PLATFORM_DIR) \
	    VIEW_LIBS="$$(sed -n "s/^TECH_LIBS_$${corner^^} := //p" $(TOP_TECH)) $$(sed -n 's/^TECH_SRAM_LIB := //p' $(TOP_TECH)) $(abspath $(BANK_VIEWS_DIR))/scu_bank_$$corner.lib" \
	    $(PNR) $(PNR_OPTIONS) $(VIEW_SCRIPT) > $(2)/$$corner.log 2>&1 \
	    || { tail -20 $(2)/$$corner.log; exit 1; }; \
	done
endef

views-scu:
	$(call top_views,$(FLOW_BUILD)/scu/final,$(TOP_VIEWS_DIR))

# The single-lane ECO revision of the top, under the same cell name
ECO_VIEWS_DIR := $(FLOW_BUILD)/scu_eco/views
views-scu_eco:
	$(call top_views,$(FLOW_BUILD)/scu_eco/final,$(ECO_VIEWS_DIR))

# The metal-only revision, likewise
MECO_VIEWS_DIR := $(FLOW_BUILD)/scu_meco/views
views-scu_meco:
	$(call top_views,$(FLOW_BUILD)/scu_meco/final,$(MECO_VIEWS_DIR))

# CONTENTS
HANDOFF_TECHNOLOGY := technology.mk technology.tcl kit.txt dont_use.txt clock_cells.txt clock_buffers.txt \
    fill_cells.txt tie_cells.txt tap_cells.txt
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level)/,$(level).odb $(level).gds $(level).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib) $(level).v $(level).spef $(level)_func.sdc $(level)_shift.sdc \
    $(addprefix technology/,$(HANDOFF_TECHNOLOGY)))) \
    $(foreach revision,scu_eco scu_meco,$(addprefix $(revision)/,$(revision).odb $(revision).gds $(revision).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(revision)_$(corner).lib) $(revision).v $(revision).spef $(revision)_func.sdc $(revision)_shift.sdc))

# The fill, tie and tap cells are read from the flow's own settings, which
# take the kit's defaults unless the level's config.mk sets them. Synthesis
# places tie cells of its own, so the tie list also takes those of the
# netlist.
HANDOFF_CELL_SETTINGS := print-FILL_CELLS print-TIEHI_CELL_AND_PORT print-TIELO_CELL_AND_PORT print-TAP_CELL_NAME

handoff: views-scu views-scu_eco views-scu_meco
	@[ $(FLOW_BUILD)/scu/final/scu.gds -nt $(FLOW_BUILD)/scu_bank/final/scu_bank.gds ] \
	    || { echo "the top's GDS is older than the bank's, so it may hold an earlier bank"; exit 1; }
	@for revision in scu_eco scu_meco; do \
	    [ $(FLOW_BUILD)/$$revision/final/scu.gds -nt $(FLOW_BUILD)/scu/final/scu.gds ] \
	    || { echo "the $$revision revision's GDS is older than the top's, so it may start from an earlier top"; exit 1; }; \
	done
	rm -rf $(HANDOFF)

# Layouts, views and constraints
	set -e; for level in $(HANDOFF_LEVELS); do \
	    mkdir -p $(HANDOFF)/$$level/technology; \
	    cp $(addprefix $(FLOW_BUILD)/$$level/final/$$level.,odb gds v spef) $(HANDOFF)/$$level/; \
	    cp $(FLOW_BUILD)/$$level/views/$$level.lef $(foreach corner,$(HANDOFF_CORNERS),$(FLOW_BUILD)/$$level/views/$${level}_$(corner).lib) $(HANDOFF)/$$level/; \
	    cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $(HANDOFF)/$$level/; \
	done

# The ECO revisions of the top: their cell and module are still scu, and
# they use the top's technology set-up
	set -e; for revision in scu_eco scu_meco; do \
	    mkdir -p $(HANDOFF)/$$revision; \
	    for kind in odb gds v spef; do cp $(FLOW_BUILD)/$$revision/final/scu.$$kind $(HANDOFF)/$$revision/$$revision.$$kind; done; \
	    cp $(FLOW_BUILD)/$$revision/views/scu.lef $(HANDOFF)/$$revision/$$revision.lef; \
	    for corner in $(HANDOFF_CORNERS); do cp $(FLOW_BUILD)/$$revision/views/scu_$$corner.lib $(HANDOFF)/$$revision/$${revision}_$$corner.lib; done; \
	    cp constraints/scu_func.sdc $(HANDOFF)/$$revision/$${revision}_func.sdc; \
	    cp constraints/scu_shift.sdc $(HANDOFF)/$$revision/$${revision}_shift.sdc; \
	done

# Technology set-up and cell lists
	$(call orfs,scu_bank) $(HANDOFF_CELL_SETTINGS) > $(HANDOFF)/scu_bank/technology/settings.txt
	$(call orfs,scu) $(HANDOFF_CELL_SETTINGS) > $(HANDOFF)/scu/technology/settings.txt
	set -e; for level in $(HANDOFF_LEVELS); do \
	    tech=$(FLOW_BUILD)/$$level/technology; out=$(HANDOFF)/$$level/technology; \
	    cp $$tech/technology.mk $$tech/technology.tcl $$out/; \
	    sed -n 's/^TECH_DONT_USE := //p' $$tech/technology.mk | fmt -1 > $$out/dont_use.txt; \
	    sed -n 's/^TECH_CLOCK_CELLS := //p' $$tech/technology.mk | fmt -1 > $$out/clock_cells.txt; \
	    sed -n 's/^TECH_CLOCK_BUFFERS := //p' $$tech/technology.mk | fmt -1 > $$out/clock_buffers.txt; \
	    sed -n 's/^FILL_CELLS: //p' $$out/settings.txt | fmt -1 > $$out/fill_cells.txt; \
	    { sed -n 's/^TIE\(HI\|LO\)_CELL_AND_PORT: \([^ ]*\).*/\2/p' $$out/settings.txt; \
	      grep -o '^ *TIE[A-Z]*x[0-9]*_ASAP7_75t_[A-Z]*' $(HANDOFF)/$$level/$$level.v | tr -d ' '; } | sort -u > $$out/tie_cells.txt; \
	    sed -n 's/^TAP_CELL_NAME: //p' $$out/settings.txt | fmt -1 > $$out/tap_cells.txt; \
	    rm $$out/settings.txt; \
	    { echo "platform $(PLATFORM_DIR)"; \
	      awk '/^TECH_(LEF|CELL_LEFS|SRAM_LEF|SRAM_LIB|LIBS_[A-Z]+) :=/ { for (i = 3; i <= NF; i++) print $$1, $$i }' $$tech/technology.mk; } > $$out/kit.txt; \
	    if grep -v -e '^platform ' -e ' $(PLATFORM_DIR)/' $$out/kit.txt; then \
	        echo "$$tech/technology.mk names files outside $(PLATFORM_DIR)"; exit 1; \
	    fi; \
	done

# Every expected file, then the manifest
	@status=0; \
	for file in $(HANDOFF_FILES); do \
	    [ -s $(HANDOFF)/$$file ] || { echo "hand-off: $$file is missing or empty"; status=1; }; \
	done; \
	exit $$status
	cd $(HANDOFF) && for file in $$(find * -type f ! -name manifest.txt | sort); do \
	    echo "$$(sha256sum < $$file | cut -c1-64) $$(stat -c %s $$file) $$file"; \
	done > manifest.txt
	@awk '{ printf "%12d  %s\n", $$2, $$3 }' $(HANDOFF)/manifest.txt
