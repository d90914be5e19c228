# Queanbeyan-SSD port engine (hardened partition): limits from the specification
kind = "block"
kit = "asap7"

# planned size corrected at the first synthesis to 30,000 cells (every row built, ROWS at 4);
# ceiling at twice that
cells = 60000

[limits]
# 3% per rail in all, shared as 1% in the engine and 2% in the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 2.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# every port takes a descriptor every cycle: verdicts per 1000 cycles at the slowest port
[[goal]]
figure = "bench_throughput_per_kcycle"
min = 1000

# descriptor to verdict, the largest latency seen at any port
[[goal]]
figure = "bench_latency_cycles"
max = 16

# outline fixed at RTL freeze: 319.032 x 66.42 um, which starts the engine at 62%
[[goal]]
figure = "die_area_um2"
max = 21200
