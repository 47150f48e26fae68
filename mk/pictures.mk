# RUN NAMES
# Every picture names its run in its south-west corner. RUN_scu_bank,
# RUN_scu, RUN_scu_eco and RUN_scu_meco give the names from the runs table in runs/, and
# the level's name stands in without them.
RUN_scu_bank ?= scu_bank
RUN_scu ?= scu
RUN_scu_eco ?= scu_eco
RUN_scu_meco ?= scu_meco

# $(call label,RUN,POINT SIZE)
label = -gravity SouthWest -font DejaVu-Sans -fill white -undercolor black -pointsize $(2) -annotate +$(2)+$(2) " $(1) "

# PICTURES OF THE PLACED LEVELS
# Drawn by OpenROAD over its placement density heat map, in 32 colours,
# which keeps each file small enough to commit. These take their run's name
# when they are drawn.
FLOW_BUILD ?= $(BUILD)

.PHONY: pictures
pictures: $(FLOW_BUILD)/scu_bank/place/scu_bank_placed.png $(FLOW_BUILD)/scu/place/scu_placed.png \
    $(FLOW_BUILD)/scu/route/scu_congestion.png

# $(call draw_placed,LEVEL,EXTRA_LEFS,LOG,SETTINGS)
draw_placed = PICTURE_LEFS="$$(sed -n 's/^TECH_\(LEF\|CELL_LEFS\|SRAM_LEF\) := //p' $(FLOW_BUILD)/$(1)/technology/technology.mk) $(2)" \
    PICTURE_DEF=$(FLOW_BUILD)/$(1)/place/placed.def PICTURE_PNG=$@ $(4) QT_QPA_PLATFORM=offscreen \
    openroad -exit -no_init -no_splash flow/common/picture_placed.tcl > $(3) 2>&1 \
    || { rm -f $@; tail -20 $(3); exit 1; }; \
    convert $@ -resize 480x $(call label,$(RUN_$(1)),14) -colors 32 -strip PNG8:$@

# Drawn three times larger than kept, because at the top's scale the viewer
# leaves out cells smaller than a pixel
$(FLOW_BUILD)/scu_bank/place/scu_bank_placed.png: $(FLOW_BUILD)/scu_bank/place/placed.odb flow/common/picture_placed.tcl
	$(call draw_placed,scu_bank,,$(@D)/picture.log,PICTURE_WIDTH=1440)

$(FLOW_BUILD)/scu/place/scu_placed.png: $(FLOW_BUILD)/scu/place/placed.odb flow/common/picture_placed.tcl
	$(call draw_placed,scu,$(abspath $(FLOW_BUILD)/scu_bank/views/scu_bank.lef),$(@D)/picture.log,PICTURE_WIDTH=1440)

# CONGESTION OF THE TOP'S GLOBAL ROUTE
# The route stage's congestion report drawn over the placed top. It is drawn
# at the kept size, because markers keep their size in pixels and would
# shrink to dots. An empty report gives the picture without markers.
$(FLOW_BUILD)/scu/route/scu_congestion.png: $(FLOW_BUILD)/scu/route/route.odb flow/common/picture_placed.tcl
	$(call draw_placed,scu,$(abspath $(FLOW_BUILD)/scu_bank/views/scu_bank.lef),$(@D)/picture.log,PICTURE_WIDTH=480 PICTURE_MARKERS=$(@D)/congestion.rpt)

# PICTURES OF THE ROUTED LEVELS
# Drawn from the final DEFs with KLayout's database at about 1,500 pixels on
# the long side, with every routing layer and the pins of the ports and the
# macros, in 32 colours without dithering, which keeps each under 350 kB.
# Like the checks, these read the build and never start the flow. The label
# is written again on every call, so a new run name never meets an old
# picture.
PICTURE_LEFS_scu_bank :=
PICTURE_LEFS_scu = $(FLOW_BUILD)/scu_bank/views/scu_bank.lef
ROUTED_PICTURES := $(FLOW_BUILD)/scu_bank/final/scu_bank_routed.png $(FLOW_BUILD)/scu/final/scu_routed.png \
    $(FLOW_BUILD)/scu/final/scu_routed_small.png $(ECO_FINAL)/scu_eco_cells.png

.PHONY: pictures-routed
pictures-routed: $(ROUTED_PICTURES)

# $(call draw_routed,LEVEL,DEF,OPTIONS)
draw_routed = python3 scripts/layout_picture.py $(2) --technology $(FLOW_BUILD)/$(1)/technology/technology.mk \
    $(addprefix --lef ,$(PICTURE_LEFS_$(1))) $(3) --output $@ > $(basename $@).log 2>&1 \
    || { rm -f $@; tail -20 $(basename $@).log; exit 1; }; \
    grep '^PICTURE' $(basename $@).log

$(FLOW_BUILD)/scu_bank/final/scu_bank_drawn.png: $(FLOW_BUILD)/scu_bank/final/scu_bank.def scripts/layout_picture.py
	$(call draw_routed,scu_bank,$<)

$(FLOW_BUILD)/scu/final/scu_drawn.png: $(FLOW_BUILD)/scu/final/scu.def scripts/layout_picture.py
	$(call draw_routed,scu,$<)

$(FLOW_BUILD)/scu_bank/final/scu_bank_routed.png: $(FLOW_BUILD)/scu_bank/final/scu_bank_drawn.png FORCE
	convert $< $(call label,$(RUN_scu_bank),32) +dither -colors 32 -strip PNG8:$@

$(FLOW_BUILD)/scu/final/scu_routed.png: $(FLOW_BUILD)/scu/final/scu_drawn.png FORCE
	convert $< $(call label,$(RUN_scu),32) +dither -colors 32 -strip PNG8:$@

# The README's picture
$(FLOW_BUILD)/scu/final/scu_routed_small.png: $(FLOW_BUILD)/scu/final/scu_drawn.png FORCE
	convert $< -resize 480x $(call label,$(RUN_scu),14) +dither -colors 32 -strip PNG8:$@

# CELLS OF THE ECO
# The ECO revision in grey under the cells that the ECO added. The list has
# one instance name a line. It is taken from the revision's DEF against the
# release top's DEF, less fill, decap and tap cells, which the flow's last
# steps place again after every change.
$(ECO_FINAL)/added_cells.txt: $(FLOW_BUILD)/scu/final/scu.def $(ECO_FINAL)/scu.def scripts/added_cells.py
	python3 scripts/added_cells.py --base $< --revised $(ECO_FINAL)/scu.def --output $@

$(ECO_FINAL)/scu_eco_drawn.png: $(ECO_FINAL)/scu.def $(ECO_FINAL)/added_cells.txt scripts/layout_picture.py
	$(call draw_routed,scu,$<,--cells $(ECO_FINAL)/added_cells.txt)

$(ECO_FINAL)/scu_eco_cells.png: $(ECO_FINAL)/scu_eco_drawn.png FORCE
	convert $< $(call label,$(RUN_scu_eco): $$(wc -l < $(ECO_FINAL)/added_cells.txt) added cells,32) \
	    +dither -colors 32 -strip PNG8:$@

# SPARES OF THE COUNT-HOLD ECO
# The metal-only revision in grey, its used spares in magenta over the
# unused ones in cyan
$(MECO_FINAL)/used_spares.txt: $(MECO_STAGE)/used.txt
	awk '{print $$1}' $< | sort > $@

$(MECO_FINAL)/unused_spares.txt: $(MECO_FINAL)/scu.def $(MECO_FINAL)/used_spares.txt
	sed -n '/^COMPONENTS/,/^END COMPONENTS/s/^ *- \(spare_[0-9]*_[a-z0-9_]*\) .*/\1/p' $< | sort | comm -23 - $(MECO_FINAL)/used_spares.txt > $@

$(MECO_FINAL)/scu_meco_drawn.png: $(MECO_FINAL)/scu.def $(MECO_FINAL)/used_spares.txt $(MECO_FINAL)/unused_spares.txt scripts/layout_picture.py
	$(call draw_routed,scu,$<,--cells $(MECO_FINAL)/used_spares.txt --other-cells $(MECO_FINAL)/unused_spares.txt)

$(MECO_FINAL)/scu_meco_spares.png: $(MECO_FINAL)/scu_meco_drawn.png FORCE
	convert $< $(call label,$(RUN_scu_meco): $$(wc -l < $(MECO_FINAL)/used_spares.txt) used spares (magenta)$(comma) $$(wc -l < $(MECO_FINAL)/unused_spares.txt) unused (cyan),32) \
	    +dither -colors 32 -strip PNG8:$@

pictures-routed: $(MECO_FINAL)/scu_meco_spares.png
