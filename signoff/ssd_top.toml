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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and are stitched by placement after synthesis"

# Feed points: the chip's bumps on the M9 straps, 43.2 um apart for each rail, five points
# along the strap under each 12 um pad (design plan, section Power feed points).
[power]
sources.VDD = [
  ["M9", 17.280, 8.400], ["M9", 17.280, 11.400], ["M9", 17.280, 14.400], ["M9", 17.280, 17.400], ["M9", 17.280, 20.400],
  ["M9", 17.280, 51.600], ["M9", 17.280, 54.600], ["M9", 17.280, 57.600], ["M9", 17.280, 60.600], ["M9", 17.280, 63.600],
  ["M9", 17.280, 94.800], ["M9", 17.280, 97.800], ["M9", 17.280, 100.800], ["M9", 17.280, 103.800], ["M9", 17.280, 106.800],
  ["M9", 17.280, 138.000], ["M9", 17.280, 141.000], ["M9", 17.280, 144.000], ["M9", 17.280, 147.000], ["M9", 17.280, 150.000],
  ["M9", 17.280, 181.200], ["M9", 17.280, 184.200], ["M9", 17.280, 187.200], ["M9", 17.280, 190.200], ["M9", 17.280, 193.200],
  ["M9", 17.280, 224.400], ["M9", 17.280, 227.400], ["M9", 17.280, 230.400], ["M9", 17.280, 233.400], ["M9", 17.280, 236.400],
  ["M9", 17.280, 267.600], ["M9", 17.280, 270.600], ["M9", 17.280, 273.600], ["M9", 17.280, 276.600], ["M9", 17.280, 279.600],
  ["M9", 60.480, 8.400], ["M9", 60.480, 11.400], ["M9", 60.480, 14.400], ["M9", 60.480, 17.400], ["M9", 60.480, 20.400],
  ["M9", 60.480, 51.600], ["M9", 60.480, 54.600], ["M9", 60.480, 57.600], ["M9", 60.480, 60.600], ["M9", 60.480, 63.600],
  ["M9", 60.480, 94.800], ["M9", 60.480, 97.800], ["M9", 60.480, 100.800], ["M9", 60.480, 103.800], ["M9", 60.480, 106.800],
  ["M9", 60.480, 138.000], ["M9", 60.480, 141.000], ["M9", 60.480, 144.000], ["M9", 60.480, 147.000], ["M9", 60.480, 150.000],
  ["M9", 60.480, 181.200], ["M9", 60.480, 184.200], ["M9", 60.480, 187.200], ["M9", 60.480, 190.200], ["M9", 60.480, 193.200],
  ["M9", 60.480, 224.400], ["M9", 60.480, 227.400], ["M9", 60.480, 230.400], ["M9", 60.480, 233.400], ["M9", 60.480, 236.400],
  ["M9", 60.480, 267.600], ["M9", 60.480, 270.600], ["M9", 60.480, 273.600], ["M9", 60.480, 276.600], ["M9", 60.480, 279.600],
  ["M9", 103.680, 8.400], ["M9", 103.680, 11.400], ["M9", 103.680, 14.400], ["M9", 103.680, 17.400], ["M9", 103.680, 20.400],
  ["M9", 103.680, 51.600], ["M9", 103.680, 54.600], ["M9", 103.680, 57.600], ["M9", 103.680, 60.600], ["M9", 103.680, 63.600],
  ["M9", 103.680, 94.800], ["M9", 103.680, 97.800], ["M9", 103.680, 100.800], ["M9", 103.680, 103.800], ["M9", 103.680, 106.800],
  ["M9", 103.680, 138.000], ["M9", 103.680, 141.000], ["M9", 103.680, 144.000], ["M9", 103.680, 147.000], ["M9", 103.680, 150.000],
  ["M9", 103.680, 181.200], ["M9", 103.680, 184.200], ["M9", 103.680, 187.200], ["M9", 103.680, 190.200], ["M9", 103.680, 193.200],
  ["M9", 103.680, 224.400], ["M9", 103.680, 227.400], ["M9", 103.680, 230.400], ["M9", 103.680, 233.400], ["M9", 103.680, 236.400],
  ["M9", 103.680, 267.600], ["M9", 103.680, 270.600], ["M9", 103.680, 273.600], ["M9", 103.680, 276.600], ["M9", 103.680, 279.600],
  ["M9", 146.880, 8.400], ["M9", 146.880, 11.400], ["M9", 146.880, 14.400], ["M9", 146.880, 17.400], ["M9", 146.880, 20.400],
  ["M9", 146.880, 51.600], ["M9", 146.880, 54.600], ["M9", 146.880, 57.600], ["M9", 146.880, 60.600], ["M9", 146.880, 63.600],
  ["M9", 146.880, 94.800], ["M9", 146.880, 97.800], ["M9", 146.880, 100.800], ["M9", 146.880, 103.800], ["M9", 146.880, 106.800],
  ["M9", 146.880, 138.000], ["M9", 146.880, 141.000], ["M9", 146.880, 144.000], ["M9", 146.880, 147.000], ["M9", 146.880, 150.000],
  ["M9", 146.880, 181.200], ["M9", 146.880, 184.200], ["M9", 146.880, 187.200], ["M9", 146.880, 190.200], ["M9", 146.880, 193.200],
  ["M9", 146.880, 224.400], ["M9", 146.880, 227.400], ["M9", 146.880, 230.400], ["M9", 146.880, 233.400], ["M9", 146.880, 236.400],
  ["M9", 146.880, 267.600], ["M9", 146.880, 270.600], ["M9", 146.880, 273.600], ["M9", 146.880, 276.600], ["M9", 146.880, 279.600],
  ["M9", 190.080, 8.400], ["M9", 190.080, 11.400], ["M9", 190.080, 14.400], ["M9", 190.080, 17.400], ["M9", 190.080, 20.400],
  ["M9", 190.080, 51.600], ["M9", 190.080, 54.600], ["M9", 190.080, 57.600], ["M9", 190.080, 60.600], ["M9", 190.080, 63.600],
  ["M9", 190.080, 94.800], ["M9", 190.080, 97.800], ["M9", 190.080, 100.800], ["M9", 190.080, 103.800], ["M9", 190.080, 106.800],
  ["M9", 190.080, 138.000], ["M9", 190.080, 141.000], ["M9", 190.080, 144.000], ["M9", 190.080, 147.000], ["M9", 190.080, 150.000],
  ["M9", 190.080, 181.200], ["M9", 190.080, 184.200], ["M9", 190.080, 187.200], ["M9", 190.080, 190.200], ["M9", 190.080, 193.200],
  ["M9", 190.080, 224.400], ["M9", 190.080, 227.400], ["M9", 190.080, 230.400], ["M9", 190.080, 233.400], ["M9", 190.080, 236.400],
  ["M9", 190.080, 267.600], ["M9", 190.080, 270.600], ["M9", 190.080, 273.600], ["M9", 190.080, 276.600], ["M9", 190.080, 279.600],
  ["M9", 233.280, 8.400], ["M9", 233.280, 11.400], ["M9", 233.280, 14.400], ["M9", 233.280, 17.400], ["M9", 233.280, 20.400],
  ["M9", 233.280, 51.600], ["M9", 233.280, 54.600], ["M9", 233.280, 57.600], ["M9", 233.280, 60.600], ["M9", 233.280, 63.600],
  ["M9", 233.280, 94.800], ["M9", 233.280, 97.800], ["M9", 233.280, 100.800], ["M9", 233.280, 103.800], ["M9", 233.280, 106.800],
  ["M9", 233.280, 138.000], ["M9", 233.280, 141.000], ["M9", 233.280, 144.000], ["M9", 233.280, 147.000], ["M9", 233.280, 150.000],
  ["M9", 233.280, 181.200], ["M9", 233.280, 184.200], ["M9", 233.280, 187.200], ["M9", 233.280, 190.200], ["M9", 233.280, 193.200],
  ["M9", 233.280, 224.400], ["M9", 233.280, 227.400], ["M9", 233.280, 230.400], ["M9", 233.280, 233.400], ["M9", 233.280, 236.400],
  ["M9", 233.280, 267.600], ["M9", 233.280, 270.600], ["M9", 233.280, 273.600], ["M9", 233.280, 276.600], ["M9", 233.280, 279.600],
  ["M9", 276.480, 8.400], ["M9", 276.480, 11.400], ["M9", 276.480, 14.400], ["M9", 276.480, 17.400], ["M9", 276.480, 20.400],
  ["M9", 276.480, 51.600], ["M9", 276.480, 54.600], ["M9", 276.480, 57.600], ["M9", 276.480, 60.600], ["M9", 276.480, 63.600],
  ["M9", 276.480, 94.800], ["M9", 276.480, 97.800], ["M9", 276.480, 100.800], ["M9", 276.480, 103.800], ["M9", 276.480, 106.800],
  ["M9", 276.480, 138.000], ["M9", 276.480, 141.000], ["M9", 276.480, 144.000], ["M9", 276.480, 147.000], ["M9", 276.480, 150.000],
  ["M9", 276.480, 181.200], ["M9", 276.480, 184.200], ["M9", 276.480, 187.200], ["M9", 276.480, 190.200], ["M9", 276.480, 193.200],
  ["M9", 276.480, 224.400], ["M9", 276.480, 227.400], ["M9", 276.480, 230.400], ["M9", 276.480, 233.400], ["M9", 276.480, 236.400],
  ["M9", 276.480, 267.600], ["M9", 276.480, 270.600], ["M9", 276.480, 273.600], ["M9", 276.480, 276.600], ["M9", 276.480, 279.600],
  ["M9", 319.680, 8.400], ["M9", 319.680, 11.400], ["M9", 319.680, 14.400], ["M9", 319.680, 17.400], ["M9", 319.680, 20.400],
  ["M9", 319.680, 51.600], ["M9", 319.680, 54.600], ["M9", 319.680, 57.600], ["M9", 319.680, 60.600], ["M9", 319.680, 63.600],
  ["M9", 319.680, 94.800], ["M9", 319.680, 97.800], ["M9", 319.680, 100.800], ["M9", 319.680, 103.800], ["M9", 319.680, 106.800],
  ["M9", 319.680, 138.000], ["M9", 319.680, 141.000], ["M9", 319.680, 144.000], ["M9", 319.680, 147.000], ["M9", 319.680, 150.000],
  ["M9", 319.680, 181.200], ["M9", 319.680, 184.200], ["M9", 319.680, 187.200], ["M9", 319.680, 190.200], ["M9", 319.680, 193.200],
  ["M9", 319.680, 224.400], ["M9", 319.680, 227.400], ["M9", 319.680, 230.400], ["M9", 319.680, 233.400], ["M9", 319.680, 236.400],
  ["M9", 319.680, 267.600], ["M9", 319.680, 270.600], ["M9", 319.680, 273.600], ["M9", 319.680, 276.600], ["M9", 319.680, 279.600],
  ["M9", 362.880, 8.400], ["M9", 362.880, 11.400], ["M9", 362.880, 14.400], ["M9", 362.880, 17.400], ["M9", 362.880, 20.400],
  ["M9", 362.880, 51.600], ["M9", 362.880, 54.600], ["M9", 362.880, 57.600], ["M9", 362.880, 60.600], ["M9", 362.880, 63.600],
  ["M9", 362.880, 94.800], ["M9", 362.880, 97.800], ["M9", 362.880, 100.800], ["M9", 362.880, 103.800], ["M9", 362.880, 106.800],
  ["M9", 362.880, 138.000], ["M9", 362.880, 141.000], ["M9", 362.880, 144.000], ["M9", 362.880, 147.000], ["M9", 362.880, 150.000],
  ["M9", 362.880, 181.200], ["M9", 362.880, 184.200], ["M9", 362.880, 187.200], ["M9", 362.880, 190.200], ["M9", 362.880, 193.200],
  ["M9", 362.880, 224.400], ["M9", 362.880, 227.400], ["M9", 362.880, 230.400], ["M9", 362.880, 233.400], ["M9", 362.880, 236.400],
  ["M9", 362.880, 267.600], ["M9", 362.880, 270.600], ["M9", 362.880, 273.600], ["M9", 362.880, 276.600], ["M9", 362.880, 279.600],
]
sources.VSS = [
  ["M9", 6.480, 30.000], ["M9", 6.480, 33.000], ["M9", 6.480, 36.000], ["M9", 6.480, 39.000], ["M9", 6.480, 42.000],
  ["M9", 6.480, 73.200], ["M9", 6.480, 76.200], ["M9", 6.480, 79.200], ["M9", 6.480, 82.200], ["M9", 6.480, 85.200],
  ["M9", 6.480, 116.400], ["M9", 6.480, 119.400], ["M9", 6.480, 122.400], ["M9", 6.480, 125.400], ["M9", 6.480, 128.400],
  ["M9", 6.480, 159.600], ["M9", 6.480, 162.600], ["M9", 6.480, 165.600], ["M9", 6.480, 168.600], ["M9", 6.480, 171.600],
  ["M9", 6.480, 202.800], ["M9", 6.480, 205.800], ["M9", 6.480, 208.800], ["M9", 6.480, 211.800], ["M9", 6.480, 214.800],
  ["M9", 6.480, 246.000], ["M9", 6.480, 249.000], ["M9", 6.480, 252.000], ["M9", 6.480, 255.000], ["M9", 6.480, 258.000],
  ["M9", 49.680, 30.000], ["M9", 49.680, 33.000], ["M9", 49.680, 36.000], ["M9", 49.680, 39.000], ["M9", 49.680, 42.000],
  ["M9", 49.680, 73.200], ["M9", 49.680, 76.200], ["M9", 49.680, 79.200], ["M9", 49.680, 82.200], ["M9", 49.680, 85.200],
  ["M9", 49.680, 116.400], ["M9", 49.680, 119.400], ["M9", 49.680, 122.400], ["M9", 49.680, 125.400], ["M9", 49.680, 128.400],
  ["M9", 49.680, 159.600], ["M9", 49.680, 162.600], ["M9", 49.680, 165.600], ["M9", 49.680, 168.600], ["M9", 49.680, 171.600],
  ["M9", 49.680, 202.800], ["M9", 49.680, 205.800], ["M9", 49.680, 208.800], ["M9", 49.680, 211.800], ["M9", 49.680, 214.800],
  ["M9", 49.680, 246.000], ["M9", 49.680, 249.000], ["M9", 49.680, 252.000], ["M9", 49.680, 255.000], ["M9", 49.680, 258.000],
  ["M9", 92.880, 30.000], ["M9", 92.880, 33.000], ["M9", 92.880, 36.000], ["M9", 92.880, 39.000], ["M9", 92.880, 42.000],
  ["M9", 92.880, 73.200], ["M9", 92.880, 76.200], ["M9", 92.880, 79.200], ["M9", 92.880, 82.200], ["M9", 92.880, 85.200],
  ["M9", 92.880, 116.400], ["M9", 92.880, 119.400], ["M9", 92.880, 122.400], ["M9", 92.880, 125.400], ["M9", 92.880, 128.400],
  ["M9", 92.880, 159.600], ["M9", 92.880, 162.600], ["M9", 92.880, 165.600], ["M9", 92.880, 168.600], ["M9", 92.880, 171.600],
  ["M9", 92.880, 202.800], ["M9", 92.880, 205.800], ["M9", 92.880, 208.800], ["M9", 92.880, 211.800], ["M9", 92.880, 214.800],
  ["M9", 92.880, 246.000], ["M9", 92.880, 249.000], ["M9", 92.880, 252.000], ["M9", 92.880, 255.000], ["M9", 92.880, 258.000],
  ["M9", 136.080, 30.000], ["M9", 136.080, 33.000], ["M9", 136.080, 36.000], ["M9", 136.080, 39.000], ["M9", 136.080, 42.000],
  ["M9", 136.080, 73.200], ["M9", 136.080, 76.200], ["M9", 136.080, 79.200], ["M9", 136.080, 82.200], ["M9", 136.080, 85.200],
  ["M9", 136.080, 116.400], ["M9", 136.080, 119.400], ["M9", 136.080, 122.400], ["M9", 136.080, 125.400], ["M9", 136.080, 128.400],
  ["M9", 136.080, 159.600], ["M9", 136.080, 162.600], ["M9", 136.080, 165.600], ["M9", 136.080, 168.600], ["M9", 136.080, 171.600],
  ["M9", 136.080, 202.800], ["M9", 136.080, 205.800], ["M9", 136.080, 208.800], ["M9", 136.080, 211.800], ["M9", 136.080, 214.800],
  ["M9", 136.080, 246.000], ["M9", 136.080, 249.000], ["M9", 136.080, 252.000], ["M9", 136.080, 255.000], ["M9", 136.080, 258.000],
  ["M9", 179.280, 30.000], ["M9", 179.280, 33.000], ["M9", 179.280, 36.000], ["M9", 179.280, 39.000], ["M9", 179.280, 42.000],
  ["M9", 179.280, 73.200], ["M9", 179.280, 76.200], ["M9", 179.280, 79.200], ["M9", 179.280, 82.200], ["M9", 179.280, 85.200],
  ["M9", 179.280, 116.400], ["M9", 179.280, 119.400], ["M9", 179.280, 122.400], ["M9", 179.280, 125.400], ["M9", 179.280, 128.400],
  ["M9", 179.280, 159.600], ["M9", 179.280, 162.600], ["M9", 179.280, 165.600], ["M9", 179.280, 168.600], ["M9", 179.280, 171.600],
  ["M9", 179.280, 202.800], ["M9", 179.280, 205.800], ["M9", 179.280, 208.800], ["M9", 179.280, 211.800], ["M9", 179.280, 214.800],
  ["M9", 179.280, 246.000], ["M9", 179.280, 249.000], ["M9", 179.280, 252.000], ["M9", 179.280, 255.000], ["M9", 179.280, 258.000],
  ["M9", 222.480, 30.000], ["M9", 222.480, 33.000], ["M9", 222.480, 36.000], ["M9", 222.480, 39.000], ["M9", 222.480, 42.000],
  ["M9", 222.480, 73.200], ["M9", 222.480, 76.200], ["M9", 222.480, 79.200], ["M9", 222.480, 82.200], ["M9", 222.480, 85.200],
  ["M9", 222.480, 116.400], ["M9", 222.480, 119.400], ["M9", 222.480, 122.400], ["M9", 222.480, 125.400], ["M9", 222.480, 128.400],
  ["M9", 222.480, 159.600], ["M9", 222.480, 162.600], ["M9", 222.480, 165.600], ["M9", 222.480, 168.600], ["M9", 222.480, 171.600],
  ["M9", 222.480, 202.800], ["M9", 222.480, 205.800], ["M9", 222.480, 208.800], ["M9", 222.480, 211.800], ["M9", 222.480, 214.800],
  ["M9", 222.480, 246.000], ["M9", 222.480, 249.000], ["M9", 222.480, 252.000], ["M9", 222.480, 255.000], ["M9", 222.480, 258.000],
  ["M9", 265.680, 30.000], ["M9", 265.680, 33.000], ["M9", 265.680, 36.000], ["M9", 265.680, 39.000], ["M9", 265.680, 42.000],
  ["M9", 265.680, 73.200], ["M9", 265.680, 76.200], ["M9", 265.680, 79.200], ["M9", 265.680, 82.200], ["M9", 265.680, 85.200],
  ["M9", 265.680, 116.400], ["M9", 265.680, 119.400], ["M9", 265.680, 122.400], ["M9", 265.680, 125.400], ["M9", 265.680, 128.400],
  ["M9", 265.680, 159.600], ["M9", 265.680, 162.600], ["M9", 265.680, 165.600], ["M9", 265.680, 168.600], ["M9", 265.680, 171.600],
  ["M9", 265.680, 202.800], ["M9", 265.680, 205.800], ["M9", 265.680, 208.800], ["M9", 265.680, 211.800], ["M9", 265.680, 214.800],
  ["M9", 265.680, 246.000], ["M9", 265.680, 249.000], ["M9", 265.680, 252.000], ["M9", 265.680, 255.000], ["M9", 265.680, 258.000],
  ["M9", 308.880, 30.000], ["M9", 308.880, 33.000], ["M9", 308.880, 36.000], ["M9", 308.880, 39.000], ["M9", 308.880, 42.000],
  ["M9", 308.880, 73.200], ["M9", 308.880, 76.200], ["M9", 308.880, 79.200], ["M9", 308.880, 82.200], ["M9", 308.880, 85.200],
  ["M9", 308.880, 116.400], ["M9", 308.880, 119.400], ["M9", 308.880, 122.400], ["M9", 308.880, 125.400], ["M9", 308.880, 128.400],
  ["M9", 308.880, 159.600], ["M9", 308.880, 162.600], ["M9", 308.880, 165.600], ["M9", 308.880, 168.600], ["M9", 308.880, 171.600],
  ["M9", 308.880, 202.800], ["M9", 308.880, 205.800], ["M9", 308.880, 208.800], ["M9", 308.880, 211.800], ["M9", 308.880, 214.800],
  ["M9", 308.880, 246.000], ["M9", 308.880, 249.000], ["M9", 308.880, 252.000], ["M9", 308.880, 255.000], ["M9", 308.880, 258.000],
  ["M9", 352.080, 30.000], ["M9", 352.080, 33.000], ["M9", 352.080, 36.000], ["M9", 352.080, 39.000], ["M9", 352.080, 42.000],
  ["M9", 352.080, 73.200], ["M9", 352.080, 76.200], ["M9", 352.080, 79.200], ["M9", 352.080, 82.200], ["M9", 352.080, 85.200],
  ["M9", 352.080, 116.400], ["M9", 352.080, 119.400], ["M9", 352.080, 122.400], ["M9", 352.080, 125.400], ["M9", 352.080, 128.400],
  ["M9", 352.080, 159.600], ["M9", 352.080, 162.600], ["M9", 352.080, 165.600], ["M9", 352.080, 168.600], ["M9", 352.080, 171.600],
  ["M9", 352.080, 202.800], ["M9", 352.080, 205.800], ["M9", 352.080, 208.800], ["M9", 352.080, 211.800], ["M9", 352.080, 214.800],
  ["M9", 352.080, 246.000], ["M9", 352.080, 249.000], ["M9", 352.080, 252.000], ["M9", 352.080, 255.000], ["M9", 352.080, 258.000],
]

# No control register is wider than 16 bits.
[[allow]]
what = "unread_input"
names = ["ctl_wdata[16]", "ctl_wdata[17]", "ctl_wdata[18]", "ctl_wdata[19]", "ctl_wdata[20]", "ctl_wdata[21]", "ctl_wdata[22]", "ctl_wdata[23]", "ctl_wdata[24]", "ctl_wdata[25]", "ctl_wdata[26]", "ctl_wdata[27]", "ctl_wdata[28]", "ctl_wdata[29]", "ctl_wdata[30]", "ctl_wdata[31]"]
reason = "the control port is 32 bits wide, and every register of the map holds 16 bits or fewer, so the upper half of the write data is read by nothing"
