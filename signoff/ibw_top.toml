include = ["signoff/ibw_top.limits.toml", "signoff/ibw_top.power.toml"]
design = "design.json"

[files]
synth = "build/synth/ibw_top/ibw_top.v"
def = "build/layout/ibw_top/eco.def"
gds = "build/layout/ibw_top/final.gds"

# Pins and outline of release 1.2, written from its own layout at its commit
[frozen]
start = "flow/start/ibw_top.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Port budgets that the locked limits leave to the implementation: scan ports in both modes,
# and the functional ports in shift mode, where the SDC keeps their functional budgets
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

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 0.575]
output_ns = [0.0, 0.575]

[[timing.port]]
name = "rd_*"
modes = ["shift"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "st_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[mode]]
name = "func"
sdc = ["constraints/ibw_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibw_top.shift.sdc"]

[[macro]]
name = "ibw_bank"
lef = "build/layout/ibw_bank/abstract.lef"
gds = "build/layout/ibw_bank/final.gds"
lib = { slow = "build/layout/ibw_bank/ibw_bank_slow.lib", typical = "build/layout/ibw_bank/ibw_bank_typical.lib", fast = "build/layout/ibw_bank/ibw_bank_fast.lib" }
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

# Power over the workload's first part, 20 subports, ahead of the resets and the other counts
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx.u_fifo.write_gray*"]
to = ["u_rx.u_fifo.u_write_pointer_sync.*"]
reason = "Gray write pointer of the input FIFO into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx.u_fifo.read_gray*"]
to = ["u_rx.u_fifo.u_read_pointer_sync.*"]
reason = "Gray read pointer of the input FIFO into clk_rx"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx.u_fifo.write_reset_q", "u_rx.u_fifo.u_rx_reset.*"]
to = ["u_rx.u_fifo.u_rx_in_core.*"]
reason = "rx reset and the FIFO write side's reset state, carried into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx.u_fifo.read_reset_q", "core_rst"]
to = ["u_rx.u_fifo.u_core_in_rx.*"]
reason = "core reset and the FIFO read side's reset state, carried into clk_rx"

[[crossing]]
scheme = "qualified"
from = ["u_rx.u_fifo.g_entry*"]
reason = "FIFO words, read only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rx_n"]
modes = ["func"]
reason = "outside reset pins, asserted at once and released on each clock by ibw_reset_sync"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Faults of the counter clear and the FAILED_BANK refusal that the bench must catch
[[fault]]
patch = "tests/faults/clear_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clear_loses_events.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clear_counts_twice.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ctrl_clear_twice.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/counter_write_refused.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/refusal_left_out.patch"
fails = "bench"
