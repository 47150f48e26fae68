# CLOCK TREE REPORT
# Levels, cells, wire and arrivals of the top's clock trees in the routed
# layout of $(FLOW_BUILD), one corner a run. It judges nothing, but fails
# where a file is missing or a clock has no tree.
TREE_REPORT_BUILD ?= $(BUILD)/tree_report
TREE_CORNERS ?= SS:slow FF:fast

.PHONY: tree-report
tree-report:
	@mkdir -p $(TREE_REPORT_BUILD)
	@for pair in $(TREE_CORNERS); do \
	    corner=$${pair%%:*}; role=$${pair##*:}; \
	    log=$(TREE_REPORT_BUILD)/scu_$$corner.log; \
	    CHECK_LEVEL=scu CHECK_CORNER=$$corner CHECK_DB=$(FINAL_scu)/scu.odb \
	    CHECK_SPEF=$(FINAL_scu)/scu.spef CHECK_SDC=$(PORT_SDC_scu) \
	    CHECK_LIBS="$(call timing_libs_scu,$${role^^},$$role)" \
	    $(CHECK_TIMING_TOOL) scripts/clock_tree_report.tcl > $$log 2>&1 \
	        || { tail -5 $$log; echo "tree report of scu at $$corner failed, see $$log"; exit 1; }; \
	    grep -E '^(clk_core|cfg_clk|CLOCK TREE)' $$log; \
	    echo "written to $$log"; \
	done
