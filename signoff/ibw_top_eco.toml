include = ["signoff/ibw_top.limits.toml", "signoff/ibw_top.power.toml"]
name = "ibw_top-eco"
design = "designs/ibw_top_eco.json"

# Metal-only change of release 1.4 on release 1.3's routed top
# The reference netlist is the patched copy's synthesis, and the layout is the metal stage's.
[files]
synth = "build/eco/synth/ibw_top.v"
def = "build/layout/ibw_top/metal.def"
gds = "build/layout/ibw_top/metal.gds"

# Base layers, pins and outline of the base's timing ECO, with every layer above M4 held
# The start must be release 1.3's layout, rebuilt from its own commit.
[frozen]
start = "build/layout/ibw_top/eco.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]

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

# Faults of the counter clear, written against the patched copy by make eco-sources
[[fault]]
patch = "build/eco/faults/clear_ignored.patch"
fails = "bench"

[[fault]]
patch = "build/eco/faults/clear_loses_events.patch"
fails = "bench"

[[fault]]
patch = "build/eco/faults/clear_counts_twice.patch"
fails = "bench"

[[fault]]
patch = "build/eco/faults/ctrl_clear_twice.patch"
fails = "bench"

[[fault]]
patch = "build/eco/faults/counter_write_refused.patch"
fails = "bench"

# The FAILED_BANK refusal taken out again, as release 1.3 behaves
[[fault]]
patch = "eco/faults/refusal_left_out.patch"
fails = "bench"
