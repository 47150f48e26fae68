# HAND-OFF VIEWS
# Everything that chip integration takes, gathered from the final layouts
# of both levels into $(BUILD)/handoff. The top's timing views are written
# one session per corner, as the bank's are.
HANDOFF := $(BUILD)/handoff
TOP_VIEWS_DIR := $(FLOW_BUILD)/scu/views
TOP_TECH := $(FLOW_BUILD)/scu/technology/technology.mk

.PHONY: handoff views-scu

$(TOP_VIEWS_DIR)/scu_slow.lib: $(FLOW_BUILD)/scu/final/scu.odb flow/handoff/scu_views.tcl
	mkdir -p $(TOP_VIEWS_DIR)
	grep -v '^set_driving_cell' constraints/scu_func.sdc > $(TOP_VIEWS_DIR)/views.sdc
	for corner in slow typical fast; do \
	    VIEW_CORNER=$$corner VIEW_OUTPUT=$(abspath $(TOP_VIEWS_DIR)) VIEW_DB=$(abspath $(FLOW_BUILD)/scu/final/scu.odb) \
	    VIEW_SPEF=$(abspath $(FLOW_BUILD)/scu/final/scu.spef) VIEW_SDC=$(abspath $(TOP_VIEWS_DIR)/views.sdc) PLATFORM_DIR=$(PLATFORM_DIR) \
	    VIEW_LIBS="$$(sed -n "s/^TECH_LIBS_$${corner^^} := //p" $(TOP_TECH)) $$(sed -n 's/^TECH_SRAM_LIB := //p' $(TOP_TECH)) $(abspath $(BANK_VIEWS_DIR))/scu_bank_$$corner.lib" \
	    $(PNR) $(PNR_OPTIONS) flow/handoff/scu_views.tcl > $(TOP_VIEWS_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(TOP_VIEWS_DIR)/$$corner.log; exit 1; }; \
	done

views-scu: $(TOP_VIEWS_DIR)/scu_slow.lib

handoff: views-scu
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/scu $(HANDOFF)/scu_bank
	for level in scu scu_bank; do \
	    cp $(FLOW_BUILD)/$$level/final/$$level.gds $(FLOW_BUILD)/$$level/final/$$level.v $(FLOW_BUILD)/$$level/final/$$level.spef \
	        $(FLOW_BUILD)/$$level/views/$$level.lef $(FLOW_BUILD)/$$level/views/$${level}_slow.lib \
	        $(FLOW_BUILD)/$$level/views/$${level}_typical.lib $(FLOW_BUILD)/$$level/views/$${level}_fast.lib \
	        constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $(HANDOFF)/$$level/; \
	done
	@ls -l $(HANDOFF)/scu $(HANDOFF)/scu_bank
