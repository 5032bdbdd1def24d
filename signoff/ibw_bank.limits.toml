kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[power]
macro_mw = { fakeram_256x64 = 4.0, fakeram7_256x32 = 2.5, fakeregfile_64x64 = 3.0, fakeram7_64x28 = 1.0 }

# Outline at the 52% starting utilization and an aspect of 1:1.5
[[goal]]
figure = "die_area_um2"
max = 12200
