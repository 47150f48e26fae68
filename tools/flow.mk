# SYNTHESIS
# tools/synth.tcl takes its settings as key=value words
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_OPTIONS = threads=$(SYNTH_THREADS)

# LAYOUT
# OpenROAD-flow-scripts runs its steps on the layout tool
PNR_EXE := $(shell command -v $(PNR))
PNR_OPTIONS = -exit -no_init -threads $(PNR_THREADS)
ORFS_OPTIONS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS)
