include = "signoff/scu_bank.limits.toml"
design = "designs/scu_bank.json"

[vars]
build = "build"

[files]
synth = "$build/scu_bank/synth/netlist.v"
def = "$build/scu_bank/final/scu_bank.def"
gds = "$build/scu_bank/final/scu_bank.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/scu_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu_bank_shift.sdc"]

# PORT BUDGETS
# The bank's share of each path across its boundary, as the bank's
# constraints derive it from the top's floorplan

[[timing.port]]
name = "ft_in*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ft_out*"
modes = ["func"]
output_ns = [0.0, 0.200]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.100]
output_ns = [0.0, 2.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# MACROS

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into eight chains after global placement, so the scan outputs are tied low in the RTL and in synthesis"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank's reset comes from a top flop that test_mode already forces inactive, so the partition keeps the port for the common scan interface and reads nothing from it"

# POWER
# The activity of the workload run's measured window, with the backlog full

[power]
workload = "test=workload,seed=1"
from_ns = "measure_start_ns"
to_ns = "measure_end_ns"
