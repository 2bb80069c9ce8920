kind = "block"
kit = "asap7"
cells = 320000                     # twice the 160,000-cell estimate at 12 entries per die

[limits]
ir_drop_pct = 2.4                  # 3% at 1.25 times full-load power

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
workload = "test=full_load"
macro_mw = { fakeram7_256x256 = 4.0, fakeram_256x64 = 1.5 }

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# PORTS
[[timing.port]]
name = ["core_clk", "ring_clk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["flash_*"]
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]                       # host and hint interfaces
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_hint_interval_cycles"
max = 2.0

[[goal]]
figure = "bench_host_req_interval_cycles"
max = 1.0

[[goal]]
figure = "bench_fill_bytes_per_cycle"
min = 32.0

[[goal]]
figure = "bench_hit_bytes_per_cycle"
min = 32.0

[[goal]]
figure = "bench_hit_first_beat_cycles"
max = 5.0
