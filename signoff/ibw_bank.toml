include = "signoff/ibw_bank.limits.toml"
design = "designs/ibw_bank.json"

[files]
synth = "build/synth/ibw_bank/ibw_bank.v"
def = "build/layout/ibw_bank/eco.def"
gds = "build/layout/ibw_bank/final.gds"

# Pins and outline of release 1.2, written from its own layout at its commit
[frozen]
start = "flow/start/ibw_bank.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Partition budgets, derived in the integration notes
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cmd_*"
input_ns = [0.025, 0.55]

[[timing.port]]
name = "wr_data*"
input_ns = [0.025, 0.55]

[[timing.port]]
name = "rst_core_n"
input_ns = [0.025, 0.55]

[[timing.port]]
name = "ret_*"
output_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[mode]]
name = "func"
sdc = ["constraints/ibw_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibw_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
lef = "build/kit/lef/fakeram_256x64.lef"
lib = { typical = "build/kit/lib/fakeram_256x64.lib" }
model = ["kit/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
lef = "build/kit/lef/fakeram7_256x32.lef"
lib = { typical = "build/kit/lib/fakeram7_256x32.lib" }
model = ["kit/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "build/kit/lef/fakeregfile_64x64.lef"
lib = { typical = "build/kit/lib/fakeregfile_64x64.lib" }
model = ["kit/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x28"
lef = "build/kit/lef/fakeram7_64x28.lef"
lib = { typical = "build/kit/lib/fakeram7_64x28.lib" }
model = ["kit/models/fakeram7_64x28.v"]

# Power over the workload alone, after the reset and the fill
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
