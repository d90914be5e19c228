include = "signoff/ssd_engine.limits.toml"
design = "designs/ssd_engine.json"

[files]
synth = "build/ssd_engine/synth.v"
def = "build/ssd_engine/final.def"
gds = "build/ssd_engine/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/ssd_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ssd_engine.shift.sdc"]

# Port budgets of the engine, derived from the top's in the constraints document

# descriptors from the top's west port buffers
[[timing.port]]
name = "desc_*"
input_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# threshold, epoch and reset from the top's registers beside the east edge
[[timing.port]]
name = "threshold*"
input_ns = [0.0, 0.120]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "epoch*"
input_ns = [0.0, 0.120]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.120]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# verdicts and reports to the top's registers beside the east edge
[[timing.port]]
name = "vrd_*"
output_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rpt_*"
output_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan, chained straight into the next engine: half the cycle on each side
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.357]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.030, 0.357]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.030, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# held by case analysis in both modes
[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The kit's model of the two-port 64x64 has the wrong ports.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# The engine's bench is the top's, so the watch macros need their models here too.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and are stitched by placement after synthesis"
