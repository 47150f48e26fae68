# SYNTHESIS
# tools/synth.tcl takes its settings as key=value words
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_OPTIONS = threads=$(SYNTH_THREADS)

# LAYOUT
# OpenROAD-flow-scripts runs its steps on the layout tool
PNR_EXE := $(shell command -v $(PNR))
PNR_OPTIONS = -exit -no_init -threads $(PNR_THREADS)
ORFS_OPTIONS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
    REPAIR_TOOL_SETTINGS=$(PROJECT_ROOT)/tools/repair_settings.tcl \
    POST_DETAIL_ROUTE_TCL=$(PROJECT_ROOT)/tools/route_markers.tcl

# The layout tool's repair also buffers nets into and over hardened blocks
# against crosstalk, which no limit asks for. At the top it put 11,800
# buffers on the global routes and overflowed, so the top turns it off
# before global routing, in tools/route_settings.tcl.
ORFS_OPTIONS_scu = ROUTE_TOOL_SETTINGS=$(PROJECT_ROOT)/tools/route_settings.tcl
