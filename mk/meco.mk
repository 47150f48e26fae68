# COUNT-HOLD ECO
# The metal-only revision's RTL and bench are the released ones with the
# count-hold patches of eco/ applied to copies under the build folder.
MECO_BUILD ?= $(BUILD)/meco
MECO_SRC := $(MECO_BUILD)/src
MECO_PATCHES := $(sort $(wildcard eco/count_hold_*.patch))
MECO_SIM_RUNS ?= $(SIM_RUNS) count_hold:1 count_hold:2

.PHONY: meco-src meco-sim

$(MECO_SRC)/stamp: $(MECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv)
	rm -rf $(MECO_SRC)
	mkdir -p $(MECO_SRC)
	cp -r rtl tb $(MECO_SRC)/
	for patch in $(MECO_PATCHES); do patch -s -p1 -d $(MECO_SRC) < $$patch || exit 1; done
	sed 's#^rtl/#$(MECO_SRC)/rtl/#' rtl/files.f > $(MECO_SRC)/rtl/files.f
	touch $@

meco-src: $(MECO_SRC)/stamp

# The bench's runs on the patched RTL, those of the release and the
# count-hold runs, and the latency bench
meco-sim: $(MECO_SRC)/stamp
	$(MAKE) --no-print-directory sim SIM_FILES=$(MECO_SRC)/rtl/files.f SIM_TB=$(MECO_SRC)/tb \
	    SIM_BUILD=$(MECO_BUILD)/sim SIM_CACHE=$(MECO_BUILD)/sim/cache SIM_RUNS="$(MECO_SIM_RUNS)"
