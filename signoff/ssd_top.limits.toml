# Queanbeyan-SSD top level: limits from the specification
kind = "block"
kit = "asap7"

# planned size of the top's own logic 27,000 cells; ceiling at twice that
cells = 54000

[limits]
# 3% per rail in all, shared as 1% in the engine and 2% in the top
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.5
macro_mw.fakeram7_256x32 = 1.5

[timing]
# crossings between cfg_clk and core_clk, and the reset pins
max_delay_ns = 0.714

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

[[timing.clock]]
name = "cfg_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# descriptor ports, west edge; the parser is adjacent
[[timing.port]]
name = "desc*"
modes = ["func"]
input_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# verdict streams, east edge; the policy engine is across the die
[[timing.port]]
name = "vrd*"
modes = ["func"]
output_ns = [0.0, 0.390]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# alert stream, valid/ready, east edge
[[timing.port]]
name = "alert*"
modes = ["func"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.357]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# control port, north edge, on cfg_clk
[[timing.port]]
name = "ctl_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan ports, south edge, on the 100 MHz shift clock
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_throughput_per_kcycle"
min = 1000

[[goal]]
figure = "bench_latency_cycles"
max = 16

# outline fixed at RTL freeze: 370.116 x 288.63 um (1.28:1), which starts the top at 64%
[[goal]]
figure = "die_area_um2"
max = 106900
