include = "signoff/ssd_top.limits.toml"
design = "design.json"

[files]
synth = "build/ssd_top/synth.v"
def = "build/ssd_top/final.def"
gds = "build/ssd_top/final.gds"

# ENGINE_VIEWS = corners: the engine's Liberty is given for each corner, so it takes the cells' derate.
[[mode]]
name = "func"
sdc = ["flow/constraints/ssd_top.func.sdc"]
vars = { ENGINE_VIEWS = "corners" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/ssd_top.shift.sdc"]
vars = { ENGINE_VIEWS = "corners" }

# Ports that the specification gives no budget: clocks, resets, scan enable, and the scan ports
# in functional mode, where they carry no function
[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cfg_clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "core_rst_n"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cfg_rst_n"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The data ports keep their functional budgets in scan shift.
[[timing.port]]
name = "desc*"
modes = ["shift"]
input_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "vrd*"
modes = ["shift"]
output_ns = [0.0, 0.390]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "alert*"
modes = ["shift"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.357]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# hardened partition, four instances
[[macro]]
name = "ssd_engine"
lef = "build/ssd_engine/views/ssd_engine.lef"
gds = "build/ssd_engine/final.gds"
lib = { slow = "build/ssd_engine/views/ssd_engine_slow.lib", typical = "build/ssd_engine/views/ssd_engine_typical.lib", fast = "build/ssd_engine/views/ssd_engine_fast.lib" }

# The kit's model of the two-port 64x64 has the wrong ports.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

# Control port, cfg_clk to core_clk and back
[[crossing]]
scheme = "synchroniser"
from = ["u_ctl_bridge.request*"]
reason = "request level of the four-phase handshake, into a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctl_regs.core_ack*"]
reason = "acknowledge level of the four-phase handshake, into a two-flop synchronizer on cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ctl_bridge.access_*"]
reason = "write flag, address and data held from the request until the acknowledge drops, read only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_ctl_regs.core_rdata*"]
reason = "read data held until the next access, captured on cfg_clk only as the synchronized acknowledge rises"

# Reset pins
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in scan shift the synchronizer flops take the chain and the reset pins reach no flop"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and are stitched by placement after synthesis"
