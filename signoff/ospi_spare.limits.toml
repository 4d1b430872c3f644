kind = "block"
kit = "asap7"
# planned size ceiling
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# macro power for the static drop
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_64x64 = 1.2

# crossings and asynchronous inputs
[timing]
max_delay_ns = 1.25

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.01, 0.04]

[[timing.clock]]
name = "flash_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.01, 0.15]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.3]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.3]

# ahb ports, north edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# phy, east edge
[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 1.75]
output_ns = [0.0, 1.75]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# apb and interrupt, west edge
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# bench figures
[[goal]]
figure = "bench_flash_cycles_per_line"
max = 16

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 5

[[goal]]
figure = "bench_max_hit_cycles_per_beat"
max = 1.0

# outline at RTL freeze: 53% starting utilization, 1.5:1
[[goal]]
figure = "die_area_um2"
max = 35316
