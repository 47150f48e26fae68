# DESIGN
export DESIGN_NAME = scu_bank
export DESIGN_NICKNAME = scu_bank
export PLATFORM = asap7
include $(TECH_MK)
export SDC_FILE = $(PROJECT_ROOT)/constraints/scu_bank_func.sdc
export VERILOG_FILES = $(LEVEL_NETLIST)

# LIBRARIES
# Slow corner for every step up to placement; RVT first for taps and fill
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(TECH_SRAM_LEF)
export ADDITIONAL_LIBS = $(TECH_SRAM_LIB)
export GDS_ALLOW_EMPTY = fakeregfile.*

# FLOORPLAN
# The routed bank of the first full pass held 6,788 um2 of cells and SRAMs,
# 53.3% of a core of 12,740 um2. About 51% routed leaves room under the 52%
# target for the spread of later runs, so the core needs about 13,300 um2.
# The 1.5:1 outline on the row and site grid is 96.12 x 144.18 um (1,780
# sites by 534 rows), with a core of 93.96 x 142.02 um (13,344 um2).
export DIE_AREA = 0 0 96.12 144.18
export CORE_AREA = 1.08 1.08 95.04 143.10
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scu_bank/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO = 1.08 0.54
export PDN_TCL = $(PROJECT_ROOT)/flow/scu_bank/grid.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/scu_bank/pins.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scu_bank/global_place.tcl
# Spare clusters on a 15 um grid, about 1.5% of the cells' area
export SPARE_PITCH = 15
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/common/repair_place.tcl
export SCAN_CHAINS = 8
export TNS_END_PERCENT = 100

# CORNERS
# Placement times the slow corner alone. From the clock tree on the flow
# loads both, so that hold is repaired at the fast corner.
ifdef BOTH_CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(TECH_LIBS_SLOW) $(TECH_SRAM_LIB)
export FAST_LIB_FILES = $(TECH_LIBS_FAST) $(TECH_SRAM_LIB)
endif
export LEVEL_SDC = $(SDC_FILE)
export SKIP_REPORT_METRICS = 1

# CLOCK TREE AND ROUTING
# The same stage settings serve both levels
include $(PROJECT_ROOT)/flow/common/stages.mk
