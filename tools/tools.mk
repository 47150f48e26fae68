# COMMANDS
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# THREADS
# Pinned so that runs repeat exactly
SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

-include tools/sim.mk
-include tools/flow.mk
-include tools/equiv.mk
