# SIMULATION
# Poppy compiles and runs in one call, in four states. Compiled units are
# kept in SIM_CACHE so that the runs after the first start at once.
SIM_CACHE ?= $(BUILD)/sim/cache
SIM_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_OPTIONS = -nospecify --timescale 1ns/1ps --cache $(SIM_CACHE) -v $(SIM_CELLS)
# SIM_FILES and SIM_TB name the RTL's file list and the bench folder, which
# the ECO's runs point at their patched copies
SIM_FILES ?= rtl/files.f
SIM_TB ?= tb
SIM_RTL = -f $(SIM_FILES) models/fakeregfile_64x64.sv $(SIM_TB)/scu_checks.sv

# $(SIM_MAIN), $(SIM_LATENCY) and $(SIM_BANK), each SEED PLUSARGS
SIM_MAIN = $(SIM) sim $(SIM_RTL) $(SIM_TB)/scu_ref_pkg.sv $(SIM_TB)/scu_tb.sv --top scu_tb $(SIM_OPTIONS) --seed
SIM_LATENCY = $(SIM) sim $(SIM_RTL) $(SIM_TB)/scu_latency_tb.sv --top scu_latency_tb $(SIM_OPTIONS) --seed
SIM_BANK = $(SIM) sim $(SIM_RTL) $(SIM_TB)/scu_bank_tb.sv --top scu_bank_tb $(SIM_OPTIONS) --seed

# GATE-LEVEL RUNS
# $(call SIM_GATE,TOP,CELLS) FILES runs a routed netlist from unknown values,
# with the cell models of CELLS and without their specify blocks
SIM_GATE_THREADS ?= 4
SIM_GATE = $(SIM) sim -nospecify --timescale 1ns/1ps --threads $(SIM_GATE_THREADS) \
    --build-threads $(SIM_GATE_THREADS) --top $(1) -v $(2)

# $(call SIM_LATENCY_GATE,CELLS) FILES runs the latency bench on the routed
# netlists, with its probes on the macros of the flat bank netlist
SIM_LATENCY_GATE = $(call SIM_GATE,scu_latency_tb,$(1)) +define+SCU_NETLIST tb/scu_latency_tb.sv --seed 1
