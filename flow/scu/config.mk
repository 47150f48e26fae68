# DESIGN
export DESIGN_NAME = scu
export DESIGN_NICKNAME = scu
export PLATFORM = asap7
include $(TECH_MK)
export SDC_FILE = $(PROJECT_ROOT)/constraints/scu_func.sdc
export VERILOG_FILES = $(LEVEL_NETLIST)

# LIBRARIES
# Slow corner up to placement; the banks come in as their abstract and slow view
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(TECH_SRAM_LEF) $(BANK_VIEWS)/scu_bank.lef
export ADDITIONAL_LIBS = $(TECH_SRAM_LIB) $(BANK_VIEWS)/scu_bank_slow.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# FLOORPLAN
# Width: two banks of 96.12 um, a spine of 90.40 um and 5.18 um at each side
# for the port buffers of the intake bits that enter the west banks (three
# steps of the 1.728 um grid on which the banks stay on track), 293.004 um
# (5,426 sites). Height: two banks of 144.18 um, a channel of 11.53 um and
# the margins that put every bank on the M4 and M6 track grid, 304.29 um
# (1,127 rows). Aspect 0.96.
export DIE_AREA = 0 0 293.004 304.29
export CORE_AREA = 1.08 1.08 291.924 303.21
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scu/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scu/macros.tcl
export BANK_EDGE_MARGIN = 5.184
export BANK_CHANNEL = 11.5
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO = 1.08 0.54
export PDN_TCL = $(PROJECT_ROOT)/flow/scu/grid.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/scu/pins.tcl

# ROUTING LAYERS
# M7 is the only signal layer over the banks; M8 and M9 carry the grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The spine's cells take about 30% of its area. At a density of 0.55 the
# intake and grouper packed to 70% beside the west banks' feedthrough pins,
# where global routing overflowed, and the south third of the spine stayed
# nearly empty; 0.45 spreads them.
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scu/global_place.tcl
# Spare clusters on a 21 um grid, about 1.5% of the cells' area
export SPARE_PITCH = 21
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/common/repair_place.tcl
export SCAN_TOP_CHAINS = clk_core {32 7} cfg_clk {39 1}
export TNS_END_PERCENT = 100

# CORNERS
# As in the bank; each corner takes the bank's view of its own corner
ifdef BOTH_CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(TECH_LIBS_SLOW) $(TECH_SRAM_LIB) $(BANK_VIEWS)/scu_bank_slow.lib
export FAST_LIB_FILES = $(TECH_LIBS_FAST) $(TECH_SRAM_LIB) $(BANK_VIEWS)/scu_bank_fast.lib
endif
export LEVEL_SDC = $(SDC_FILE)
export SKIP_REPORT_METRICS = 1

# CLOCK TREE AND ROUTING
# The stage settings of the bank. The drain's SRAMs come off the tree and are
# hung back on it ahead of the registers, as in the bank. The banks stay on
# it, and the tree builder takes their insertion delay from the clock tree
# paths of their views, so the banks' registers line up with the top's own.
include $(PROJECT_ROOT)/flow/common/stages.mk
# The SRAM's clock buffer takes a tree net driven within this many microns
export SRAM_CLOCK_REACH = 30
# Leaves with a register later than this, in ps, are hung higher, on a
# tree net driven within LEAF_REACH microns
export LEAF_LATE_LIMIT = 20
export LEAF_REACH = 60

# FINAL LAYOUT
# The banks' GDS goes into the top's
export ADDITIONAL_GDS = $(BANK_GDS)
