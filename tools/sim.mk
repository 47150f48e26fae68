# SIMULATION
# Poppy compiles and runs in one call, in four states. Compiled units are
# kept in SIM_CACHE so that the runs after the first start at once.
SIM_CACHE ?= $(BUILD)/sim/cache
SIM_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_OPTIONS = -nospecify --timescale 1ns/1ps --cache $(SIM_CACHE) -v $(SIM_CELLS)
SIM_RTL = -f rtl/files.f models/fakeregfile_64x64.sv tb/scu_checks.sv

# $(SIM_MAIN) SEED PLUSARGS and $(SIM_LATENCY) SEED PLUSARGS
SIM_MAIN = $(SIM) sim $(SIM_RTL) tb/scu_ref_pkg.sv tb/scu_tb.sv --top scu_tb $(SIM_OPTIONS) --seed
SIM_LATENCY = $(SIM) sim $(SIM_RTL) tb/scu_latency_tb.sv --top scu_latency_tb $(SIM_OPTIONS) --seed
