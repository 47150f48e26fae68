include = ["signoff/scu_eco.limits.toml", "signoff/scu_bumps.toml", "signoff/scu_eco_frozen.toml"]
design = "designs/scu_eco.json"

[vars]
build = "build"

[files]
synth = "$build/eco/synth/netlist.v"
def = "$build/scu_eco/final/scu.def"
gds = "$build/scu_eco/final/scu.gds"

# FROZEN LAYOUT
# The single-lane ECO changes the routed top of the release and nothing else
# of it: every start cell that the ECO keeps stays in place, and the clock
# tree gains only the new register. The new register and the removed cells
# are listed in the included file.

[frozen]
start = "$build/scu/final/scu.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# ECO TARGETS
# Bounds from the specification's section on the single-lane ECO

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 108

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/scu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu_shift.sdc"]

# MACROS

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "scu_bank"
lef = "$build/scu_bank/views/scu_bank.lef"
gds = "$build/scu_bank/final/scu_bank.gds"
lib = { slow = "$build/scu_bank/views/scu_bank_slow.lib", typical = "$build/scu_bank/views/scu_bank_typical.lib", fast = "$build/scu_bank/views/scu_bank_fast.lib" }

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement, and the banks' chains are joined to the top's ports there, so the scan outputs are tied low in the RTL and in synthesis"

# CROSSINGS
# Shift mode only shifts the chains, which never cross clocks, so these are
# the functional crossings.

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously at outside pins. rst_core_n enters only the two-flop synchronizers u_reset.u_core_sync (clk_core) and u_reset.u_core_cfg_sync (cfg_clk), and rst_cfg_n only u_reset.u_cfg_sync (cfg_clk)"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_cfg.request*"]
reason = "the register-port request to clk_core is a level that rises when a request is taken, falls once the synchronized done is seen in cfg_clk, and enters clk_core only through the two-flop synchronizer u_csr_core.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_csr_cfg.address*", "u_csr_cfg.write*"]
reason = "the address, write flag and write data flops load only when a request is taken, at the edge at which the request rises, and the next load waits until the synchronized done has fallen, so they are stable whenever the synchronized request or done is high in clk_core, which reads them only at the access"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_core.done*"]
reason = "the done level rises after the access in clk_core and falls after the request falls, and enters cfg_clk only through the two-flop synchronizer u_csr_cfg.u_done_sync"

[[crossing]]
scheme = "qualified"
from = ["u_csr_core.read_data*"]
reason = "the read data loads in clk_core only at an access, out of reset, before done rises, and the next access needs a new request, which is taken only after the synchronized done has fallen. The csr_rdata flops load it at the one cfg_clk edge at which the request is high and the synchronized done has risen"

# POWER
# The activity of the workload run's measured window, with the backlog full

[power]
workload = "test=workload,seed=1"
from_ns = "measure_start_ns"
to_ns = "measure_end_ns"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "no register has a writable bit above bit 6 (CREDIT_INIT[6:0] and CTRL[0]), so the upper write data bits are not captured"

# COVERAGE

[[coverage.exclude]]
module = "scu_bank_slots"
text = ["if (evict_free) begin", "2'b01: free_count <= count_base + COUNT_W'(1);"]
reason = "an entry is evicted only after a group has allocated it, and grp_mask is never all zero with grp_valid, so every evicted entry holds a byte and evict_free never rises. The bound check no_empty_eviction of scu_bank_slots_checks asserts this in the simulator runs"
