kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_rx"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.575]
output_ns = [0.0, 0.575]

[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "st_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# The SRAMs sit inside the hardened ibw_bank; each partition instance carries its own run's power,
# which includes the SRAM power that ibw_bank.limits.toml states.

[[goal]]
figure = "bench_write_beats_per_kcycle"
min = 883

[[goal]]
figure = "bench_read_beats_per_kcycle"
min = 883

[[goal]]
figure = "bench_read_latency_cycles"
max = 12

[[goal]]
figure = "bench_rebuild_latency_cycles"
max = 12

# Outline: eight 52% partitions in two rows of four, 10 um channels and the routed 60 um spine
[[goal]]
figure = "die_area_um2"
max = 152200
