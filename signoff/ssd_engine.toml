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
output_ns = [-0.040, 0.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rpt_*"
output_ns = [-0.040, 0.100]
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

# held low by case analysis in func; timed in shift: the top's 3 ns scan budget plus up to
# 500 ps of the top's scan_en tree
[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 3.5]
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

# Feed points: the top's M7 straps land on the engine's M6 supply pins at every crossing
# (design plan, section Power feed points).
[power]
sources.VDD = [
  ["M6", 2.268, 1.977], ["M6", 2.268, 7.377], ["M6", 2.268, 12.777], ["M6", 2.268, 18.177], ["M6", 2.268, 23.577], ["M6", 2.268, 28.977],
  ["M6", 2.268, 34.377], ["M6", 2.268, 39.777], ["M6", 2.268, 45.177], ["M6", 2.268, 50.577], ["M6", 2.268, 55.977], ["M6", 2.268, 61.377],
  ["M6", 13.068, 1.977], ["M6", 13.068, 7.377], ["M6", 13.068, 12.777], ["M6", 13.068, 18.177], ["M6", 13.068, 23.577], ["M6", 13.068, 28.977],
  ["M6", 13.068, 34.377], ["M6", 13.068, 39.777], ["M6", 13.068, 45.177], ["M6", 13.068, 50.577], ["M6", 13.068, 55.977], ["M6", 13.068, 61.377],
  ["M6", 23.868, 1.977], ["M6", 23.868, 7.377], ["M6", 23.868, 12.777], ["M6", 23.868, 18.177], ["M6", 23.868, 23.577], ["M6", 23.868, 28.977],
  ["M6", 23.868, 34.377], ["M6", 23.868, 39.777], ["M6", 23.868, 45.177], ["M6", 23.868, 50.577], ["M6", 23.868, 55.977], ["M6", 23.868, 61.377],
  ["M6", 34.668, 1.977], ["M6", 34.668, 7.377], ["M6", 34.668, 12.777], ["M6", 34.668, 18.177], ["M6", 34.668, 23.577], ["M6", 34.668, 28.977],
  ["M6", 34.668, 34.377], ["M6", 34.668, 39.777], ["M6", 34.668, 45.177], ["M6", 34.668, 50.577], ["M6", 34.668, 55.977], ["M6", 34.668, 61.377],
  ["M6", 45.468, 1.977], ["M6", 45.468, 7.377], ["M6", 45.468, 12.777], ["M6", 45.468, 18.177], ["M6", 45.468, 23.577], ["M6", 45.468, 28.977],
  ["M6", 45.468, 34.377], ["M6", 45.468, 39.777], ["M6", 45.468, 45.177], ["M6", 45.468, 50.577], ["M6", 45.468, 55.977], ["M6", 45.468, 61.377],
  ["M6", 56.268, 1.977], ["M6", 56.268, 7.377], ["M6", 56.268, 12.777], ["M6", 56.268, 18.177], ["M6", 56.268, 23.577], ["M6", 56.268, 28.977],
  ["M6", 56.268, 34.377], ["M6", 56.268, 39.777], ["M6", 56.268, 45.177], ["M6", 56.268, 50.577], ["M6", 56.268, 55.977], ["M6", 56.268, 61.377],
  ["M6", 67.068, 1.977], ["M6", 67.068, 7.377], ["M6", 67.068, 12.777], ["M6", 67.068, 18.177], ["M6", 67.068, 23.577], ["M6", 67.068, 28.977],
  ["M6", 67.068, 34.377], ["M6", 67.068, 39.777], ["M6", 67.068, 45.177], ["M6", 67.068, 50.577], ["M6", 67.068, 55.977], ["M6", 67.068, 61.377],
  ["M6", 77.868, 1.977], ["M6", 77.868, 7.377], ["M6", 77.868, 12.777], ["M6", 77.868, 18.177], ["M6", 77.868, 23.577], ["M6", 77.868, 28.977],
  ["M6", 77.868, 34.377], ["M6", 77.868, 39.777], ["M6", 77.868, 45.177], ["M6", 77.868, 50.577], ["M6", 77.868, 55.977], ["M6", 77.868, 61.377],
  ["M6", 88.668, 1.977], ["M6", 88.668, 7.377], ["M6", 88.668, 12.777], ["M6", 88.668, 18.177], ["M6", 88.668, 23.577], ["M6", 88.668, 28.977],
  ["M6", 88.668, 34.377], ["M6", 88.668, 39.777], ["M6", 88.668, 45.177], ["M6", 88.668, 50.577], ["M6", 88.668, 55.977], ["M6", 88.668, 61.377],
  ["M6", 99.468, 1.977], ["M6", 99.468, 7.377], ["M6", 99.468, 12.777], ["M6", 99.468, 18.177], ["M6", 99.468, 23.577], ["M6", 99.468, 28.977],
  ["M6", 99.468, 34.377], ["M6", 99.468, 39.777], ["M6", 99.468, 45.177], ["M6", 99.468, 50.577], ["M6", 99.468, 55.977], ["M6", 99.468, 61.377],
  ["M6", 110.268, 1.977], ["M6", 110.268, 7.377], ["M6", 110.268, 12.777], ["M6", 110.268, 18.177], ["M6", 110.268, 23.577], ["M6", 110.268, 28.977],
  ["M6", 110.268, 34.377], ["M6", 110.268, 39.777], ["M6", 110.268, 45.177], ["M6", 110.268, 50.577], ["M6", 110.268, 55.977], ["M6", 110.268, 61.377],
  ["M6", 121.068, 1.977], ["M6", 121.068, 7.377], ["M6", 121.068, 12.777], ["M6", 121.068, 18.177], ["M6", 121.068, 23.577], ["M6", 121.068, 28.977],
  ["M6", 121.068, 34.377], ["M6", 121.068, 39.777], ["M6", 121.068, 45.177], ["M6", 121.068, 50.577], ["M6", 121.068, 55.977], ["M6", 121.068, 61.377],
  ["M6", 131.868, 1.977], ["M6", 131.868, 7.377], ["M6", 131.868, 12.777], ["M6", 131.868, 18.177], ["M6", 131.868, 23.577], ["M6", 131.868, 28.977],
  ["M6", 131.868, 34.377], ["M6", 131.868, 39.777], ["M6", 131.868, 45.177], ["M6", 131.868, 50.577], ["M6", 131.868, 55.977], ["M6", 131.868, 61.377],
  ["M6", 142.668, 1.977], ["M6", 142.668, 7.377], ["M6", 142.668, 12.777], ["M6", 142.668, 18.177], ["M6", 142.668, 23.577], ["M6", 142.668, 28.977],
  ["M6", 142.668, 34.377], ["M6", 142.668, 39.777], ["M6", 142.668, 45.177], ["M6", 142.668, 50.577], ["M6", 142.668, 55.977], ["M6", 142.668, 61.377],
  ["M6", 153.468, 1.977], ["M6", 153.468, 7.377], ["M6", 153.468, 12.777], ["M6", 153.468, 18.177], ["M6", 153.468, 23.577], ["M6", 153.468, 28.977],
  ["M6", 153.468, 34.377], ["M6", 153.468, 39.777], ["M6", 153.468, 45.177], ["M6", 153.468, 50.577], ["M6", 153.468, 55.977], ["M6", 153.468, 61.377],
  ["M6", 164.268, 1.977], ["M6", 164.268, 7.377], ["M6", 164.268, 12.777], ["M6", 164.268, 18.177], ["M6", 164.268, 23.577], ["M6", 164.268, 28.977],
  ["M6", 164.268, 34.377], ["M6", 164.268, 39.777], ["M6", 164.268, 45.177], ["M6", 164.268, 50.577], ["M6", 164.268, 55.977], ["M6", 164.268, 61.377],
  ["M6", 175.068, 1.977], ["M6", 175.068, 7.377], ["M6", 175.068, 12.777], ["M6", 175.068, 18.177], ["M6", 175.068, 23.577], ["M6", 175.068, 28.977],
  ["M6", 175.068, 34.377], ["M6", 175.068, 39.777], ["M6", 175.068, 45.177], ["M6", 175.068, 50.577], ["M6", 175.068, 55.977], ["M6", 175.068, 61.377],
  ["M6", 185.868, 1.977], ["M6", 185.868, 7.377], ["M6", 185.868, 12.777], ["M6", 185.868, 18.177], ["M6", 185.868, 23.577], ["M6", 185.868, 28.977],
  ["M6", 185.868, 34.377], ["M6", 185.868, 39.777], ["M6", 185.868, 45.177], ["M6", 185.868, 50.577], ["M6", 185.868, 55.977], ["M6", 185.868, 61.377],
  ["M6", 196.668, 1.977], ["M6", 196.668, 7.377], ["M6", 196.668, 12.777], ["M6", 196.668, 18.177], ["M6", 196.668, 23.577], ["M6", 196.668, 28.977],
  ["M6", 196.668, 34.377], ["M6", 196.668, 39.777], ["M6", 196.668, 45.177], ["M6", 196.668, 50.577], ["M6", 196.668, 55.977], ["M6", 196.668, 61.377],
  ["M6", 207.468, 1.977], ["M6", 207.468, 7.377], ["M6", 207.468, 12.777], ["M6", 207.468, 18.177], ["M6", 207.468, 23.577], ["M6", 207.468, 28.977],
  ["M6", 207.468, 34.377], ["M6", 207.468, 39.777], ["M6", 207.468, 45.177], ["M6", 207.468, 50.577], ["M6", 207.468, 55.977], ["M6", 207.468, 61.377],
  ["M6", 218.268, 1.977], ["M6", 218.268, 7.377], ["M6", 218.268, 12.777], ["M6", 218.268, 18.177], ["M6", 218.268, 23.577], ["M6", 218.268, 28.977],
  ["M6", 218.268, 34.377], ["M6", 218.268, 39.777], ["M6", 218.268, 45.177], ["M6", 218.268, 50.577], ["M6", 218.268, 55.977], ["M6", 218.268, 61.377],
  ["M6", 229.068, 1.977], ["M6", 229.068, 7.377], ["M6", 229.068, 12.777], ["M6", 229.068, 18.177], ["M6", 229.068, 23.577], ["M6", 229.068, 28.977],
  ["M6", 229.068, 34.377], ["M6", 229.068, 39.777], ["M6", 229.068, 45.177], ["M6", 229.068, 50.577], ["M6", 229.068, 55.977], ["M6", 229.068, 61.377],
  ["M6", 239.868, 1.977], ["M6", 239.868, 7.377], ["M6", 239.868, 12.777], ["M6", 239.868, 18.177], ["M6", 239.868, 23.577], ["M6", 239.868, 28.977],
  ["M6", 239.868, 34.377], ["M6", 239.868, 39.777], ["M6", 239.868, 45.177], ["M6", 239.868, 50.577], ["M6", 239.868, 55.977], ["M6", 239.868, 61.377],
  ["M6", 250.668, 1.977], ["M6", 250.668, 7.377], ["M6", 250.668, 12.777], ["M6", 250.668, 18.177], ["M6", 250.668, 23.577], ["M6", 250.668, 28.977],
  ["M6", 250.668, 34.377], ["M6", 250.668, 39.777], ["M6", 250.668, 45.177], ["M6", 250.668, 50.577], ["M6", 250.668, 55.977], ["M6", 250.668, 61.377],
  ["M6", 261.468, 1.977], ["M6", 261.468, 7.377], ["M6", 261.468, 12.777], ["M6", 261.468, 18.177], ["M6", 261.468, 23.577], ["M6", 261.468, 28.977],
  ["M6", 261.468, 34.377], ["M6", 261.468, 39.777], ["M6", 261.468, 45.177], ["M6", 261.468, 50.577], ["M6", 261.468, 55.977], ["M6", 261.468, 61.377],
  ["M6", 272.268, 1.977], ["M6", 272.268, 7.377], ["M6", 272.268, 12.777], ["M6", 272.268, 18.177], ["M6", 272.268, 23.577], ["M6", 272.268, 28.977],
  ["M6", 272.268, 34.377], ["M6", 272.268, 39.777], ["M6", 272.268, 45.177], ["M6", 272.268, 50.577], ["M6", 272.268, 55.977], ["M6", 272.268, 61.377],
  ["M6", 283.068, 1.977], ["M6", 283.068, 7.377], ["M6", 283.068, 12.777], ["M6", 283.068, 18.177], ["M6", 283.068, 23.577], ["M6", 283.068, 28.977],
  ["M6", 283.068, 34.377], ["M6", 283.068, 39.777], ["M6", 283.068, 45.177], ["M6", 283.068, 50.577], ["M6", 283.068, 55.977], ["M6", 283.068, 61.377],
  ["M6", 293.868, 1.977], ["M6", 293.868, 7.377], ["M6", 293.868, 12.777], ["M6", 293.868, 18.177], ["M6", 293.868, 23.577], ["M6", 293.868, 28.977],
  ["M6", 293.868, 34.377], ["M6", 293.868, 39.777], ["M6", 293.868, 45.177], ["M6", 293.868, 50.577], ["M6", 293.868, 55.977], ["M6", 293.868, 61.377],
  ["M6", 304.668, 1.977], ["M6", 304.668, 7.377], ["M6", 304.668, 12.777], ["M6", 304.668, 18.177], ["M6", 304.668, 23.577], ["M6", 304.668, 28.977],
  ["M6", 304.668, 34.377], ["M6", 304.668, 39.777], ["M6", 304.668, 45.177], ["M6", 304.668, 50.577], ["M6", 304.668, 55.977], ["M6", 304.668, 61.377],
  ["M6", 315.468, 1.977], ["M6", 315.468, 7.377], ["M6", 315.468, 12.777], ["M6", 315.468, 18.177], ["M6", 315.468, 23.577], ["M6", 315.468, 28.977],
  ["M6", 315.468, 34.377], ["M6", 315.468, 39.777], ["M6", 315.468, 45.177], ["M6", 315.468, 50.577], ["M6", 315.468, 55.977], ["M6", 315.468, 61.377],
]
sources.VSS = [
  ["M6", 7.668, 1.593], ["M6", 7.668, 6.993], ["M6", 7.668, 12.393], ["M6", 7.668, 17.793], ["M6", 7.668, 23.193], ["M6", 7.668, 28.593],
  ["M6", 7.668, 33.993], ["M6", 7.668, 39.393], ["M6", 7.668, 44.793], ["M6", 7.668, 50.193], ["M6", 7.668, 55.593], ["M6", 7.668, 60.993],
  ["M6", 18.468, 1.593], ["M6", 18.468, 6.993], ["M6", 18.468, 12.393], ["M6", 18.468, 17.793], ["M6", 18.468, 23.193], ["M6", 18.468, 28.593],
  ["M6", 18.468, 33.993], ["M6", 18.468, 39.393], ["M6", 18.468, 44.793], ["M6", 18.468, 50.193], ["M6", 18.468, 55.593], ["M6", 18.468, 60.993],
  ["M6", 29.268, 1.593], ["M6", 29.268, 6.993], ["M6", 29.268, 12.393], ["M6", 29.268, 17.793], ["M6", 29.268, 23.193], ["M6", 29.268, 28.593],
  ["M6", 29.268, 33.993], ["M6", 29.268, 39.393], ["M6", 29.268, 44.793], ["M6", 29.268, 50.193], ["M6", 29.268, 55.593], ["M6", 29.268, 60.993],
  ["M6", 40.068, 1.593], ["M6", 40.068, 6.993], ["M6", 40.068, 12.393], ["M6", 40.068, 17.793], ["M6", 40.068, 23.193], ["M6", 40.068, 28.593],
  ["M6", 40.068, 33.993], ["M6", 40.068, 39.393], ["M6", 40.068, 44.793], ["M6", 40.068, 50.193], ["M6", 40.068, 55.593], ["M6", 40.068, 60.993],
  ["M6", 50.868, 1.593], ["M6", 50.868, 6.993], ["M6", 50.868, 12.393], ["M6", 50.868, 17.793], ["M6", 50.868, 23.193], ["M6", 50.868, 28.593],
  ["M6", 50.868, 33.993], ["M6", 50.868, 39.393], ["M6", 50.868, 44.793], ["M6", 50.868, 50.193], ["M6", 50.868, 55.593], ["M6", 50.868, 60.993],
  ["M6", 61.668, 1.593], ["M6", 61.668, 6.993], ["M6", 61.668, 12.393], ["M6", 61.668, 17.793], ["M6", 61.668, 23.193], ["M6", 61.668, 28.593],
  ["M6", 61.668, 33.993], ["M6", 61.668, 39.393], ["M6", 61.668, 44.793], ["M6", 61.668, 50.193], ["M6", 61.668, 55.593], ["M6", 61.668, 60.993],
  ["M6", 72.468, 1.593], ["M6", 72.468, 6.993], ["M6", 72.468, 12.393], ["M6", 72.468, 17.793], ["M6", 72.468, 23.193], ["M6", 72.468, 28.593],
  ["M6", 72.468, 33.993], ["M6", 72.468, 39.393], ["M6", 72.468, 44.793], ["M6", 72.468, 50.193], ["M6", 72.468, 55.593], ["M6", 72.468, 60.993],
  ["M6", 83.268, 1.593], ["M6", 83.268, 6.993], ["M6", 83.268, 12.393], ["M6", 83.268, 17.793], ["M6", 83.268, 23.193], ["M6", 83.268, 28.593],
  ["M6", 83.268, 33.993], ["M6", 83.268, 39.393], ["M6", 83.268, 44.793], ["M6", 83.268, 50.193], ["M6", 83.268, 55.593], ["M6", 83.268, 60.993],
  ["M6", 94.068, 1.593], ["M6", 94.068, 6.993], ["M6", 94.068, 12.393], ["M6", 94.068, 17.793], ["M6", 94.068, 23.193], ["M6", 94.068, 28.593],
  ["M6", 94.068, 33.993], ["M6", 94.068, 39.393], ["M6", 94.068, 44.793], ["M6", 94.068, 50.193], ["M6", 94.068, 55.593], ["M6", 94.068, 60.993],
  ["M6", 104.868, 1.593], ["M6", 104.868, 6.993], ["M6", 104.868, 12.393], ["M6", 104.868, 17.793], ["M6", 104.868, 23.193], ["M6", 104.868, 28.593],
  ["M6", 104.868, 33.993], ["M6", 104.868, 39.393], ["M6", 104.868, 44.793], ["M6", 104.868, 50.193], ["M6", 104.868, 55.593], ["M6", 104.868, 60.993],
  ["M6", 115.668, 1.593], ["M6", 115.668, 6.993], ["M6", 115.668, 12.393], ["M6", 115.668, 17.793], ["M6", 115.668, 23.193], ["M6", 115.668, 28.593],
  ["M6", 115.668, 33.993], ["M6", 115.668, 39.393], ["M6", 115.668, 44.793], ["M6", 115.668, 50.193], ["M6", 115.668, 55.593], ["M6", 115.668, 60.993],
  ["M6", 126.468, 1.593], ["M6", 126.468, 6.993], ["M6", 126.468, 12.393], ["M6", 126.468, 17.793], ["M6", 126.468, 23.193], ["M6", 126.468, 28.593],
  ["M6", 126.468, 33.993], ["M6", 126.468, 39.393], ["M6", 126.468, 44.793], ["M6", 126.468, 50.193], ["M6", 126.468, 55.593], ["M6", 126.468, 60.993],
  ["M6", 137.268, 1.593], ["M6", 137.268, 6.993], ["M6", 137.268, 12.393], ["M6", 137.268, 17.793], ["M6", 137.268, 23.193], ["M6", 137.268, 28.593],
  ["M6", 137.268, 33.993], ["M6", 137.268, 39.393], ["M6", 137.268, 44.793], ["M6", 137.268, 50.193], ["M6", 137.268, 55.593], ["M6", 137.268, 60.993],
  ["M6", 148.068, 1.593], ["M6", 148.068, 6.993], ["M6", 148.068, 12.393], ["M6", 148.068, 17.793], ["M6", 148.068, 23.193], ["M6", 148.068, 28.593],
  ["M6", 148.068, 33.993], ["M6", 148.068, 39.393], ["M6", 148.068, 44.793], ["M6", 148.068, 50.193], ["M6", 148.068, 55.593], ["M6", 148.068, 60.993],
  ["M6", 158.868, 1.593], ["M6", 158.868, 6.993], ["M6", 158.868, 12.393], ["M6", 158.868, 17.793], ["M6", 158.868, 23.193], ["M6", 158.868, 28.593],
  ["M6", 158.868, 33.993], ["M6", 158.868, 39.393], ["M6", 158.868, 44.793], ["M6", 158.868, 50.193], ["M6", 158.868, 55.593], ["M6", 158.868, 60.993],
  ["M6", 169.668, 1.593], ["M6", 169.668, 6.993], ["M6", 169.668, 12.393], ["M6", 169.668, 17.793], ["M6", 169.668, 23.193], ["M6", 169.668, 28.593],
  ["M6", 169.668, 33.993], ["M6", 169.668, 39.393], ["M6", 169.668, 44.793], ["M6", 169.668, 50.193], ["M6", 169.668, 55.593], ["M6", 169.668, 60.993],
  ["M6", 180.468, 1.593], ["M6", 180.468, 6.993], ["M6", 180.468, 12.393], ["M6", 180.468, 17.793], ["M6", 180.468, 23.193], ["M6", 180.468, 28.593],
  ["M6", 180.468, 33.993], ["M6", 180.468, 39.393], ["M6", 180.468, 44.793], ["M6", 180.468, 50.193], ["M6", 180.468, 55.593], ["M6", 180.468, 60.993],
  ["M6", 191.268, 1.593], ["M6", 191.268, 6.993], ["M6", 191.268, 12.393], ["M6", 191.268, 17.793], ["M6", 191.268, 23.193], ["M6", 191.268, 28.593],
  ["M6", 191.268, 33.993], ["M6", 191.268, 39.393], ["M6", 191.268, 44.793], ["M6", 191.268, 50.193], ["M6", 191.268, 55.593], ["M6", 191.268, 60.993],
  ["M6", 202.068, 1.593], ["M6", 202.068, 6.993], ["M6", 202.068, 12.393], ["M6", 202.068, 17.793], ["M6", 202.068, 23.193], ["M6", 202.068, 28.593],
  ["M6", 202.068, 33.993], ["M6", 202.068, 39.393], ["M6", 202.068, 44.793], ["M6", 202.068, 50.193], ["M6", 202.068, 55.593], ["M6", 202.068, 60.993],
  ["M6", 212.868, 1.593], ["M6", 212.868, 6.993], ["M6", 212.868, 12.393], ["M6", 212.868, 17.793], ["M6", 212.868, 23.193], ["M6", 212.868, 28.593],
  ["M6", 212.868, 33.993], ["M6", 212.868, 39.393], ["M6", 212.868, 44.793], ["M6", 212.868, 50.193], ["M6", 212.868, 55.593], ["M6", 212.868, 60.993],
  ["M6", 223.668, 1.593], ["M6", 223.668, 6.993], ["M6", 223.668, 12.393], ["M6", 223.668, 17.793], ["M6", 223.668, 23.193], ["M6", 223.668, 28.593],
  ["M6", 223.668, 33.993], ["M6", 223.668, 39.393], ["M6", 223.668, 44.793], ["M6", 223.668, 50.193], ["M6", 223.668, 55.593], ["M6", 223.668, 60.993],
  ["M6", 234.468, 1.593], ["M6", 234.468, 6.993], ["M6", 234.468, 12.393], ["M6", 234.468, 17.793], ["M6", 234.468, 23.193], ["M6", 234.468, 28.593],
  ["M6", 234.468, 33.993], ["M6", 234.468, 39.393], ["M6", 234.468, 44.793], ["M6", 234.468, 50.193], ["M6", 234.468, 55.593], ["M6", 234.468, 60.993],
  ["M6", 245.268, 1.593], ["M6", 245.268, 6.993], ["M6", 245.268, 12.393], ["M6", 245.268, 17.793], ["M6", 245.268, 23.193], ["M6", 245.268, 28.593],
  ["M6", 245.268, 33.993], ["M6", 245.268, 39.393], ["M6", 245.268, 44.793], ["M6", 245.268, 50.193], ["M6", 245.268, 55.593], ["M6", 245.268, 60.993],
  ["M6", 256.068, 1.593], ["M6", 256.068, 6.993], ["M6", 256.068, 12.393], ["M6", 256.068, 17.793], ["M6", 256.068, 23.193], ["M6", 256.068, 28.593],
  ["M6", 256.068, 33.993], ["M6", 256.068, 39.393], ["M6", 256.068, 44.793], ["M6", 256.068, 50.193], ["M6", 256.068, 55.593], ["M6", 256.068, 60.993],
  ["M6", 266.868, 1.593], ["M6", 266.868, 6.993], ["M6", 266.868, 12.393], ["M6", 266.868, 17.793], ["M6", 266.868, 23.193], ["M6", 266.868, 28.593],
  ["M6", 266.868, 33.993], ["M6", 266.868, 39.393], ["M6", 266.868, 44.793], ["M6", 266.868, 50.193], ["M6", 266.868, 55.593], ["M6", 266.868, 60.993],
  ["M6", 277.668, 1.593], ["M6", 277.668, 6.993], ["M6", 277.668, 12.393], ["M6", 277.668, 17.793], ["M6", 277.668, 23.193], ["M6", 277.668, 28.593],
  ["M6", 277.668, 33.993], ["M6", 277.668, 39.393], ["M6", 277.668, 44.793], ["M6", 277.668, 50.193], ["M6", 277.668, 55.593], ["M6", 277.668, 60.993],
  ["M6", 288.468, 1.593], ["M6", 288.468, 6.993], ["M6", 288.468, 12.393], ["M6", 288.468, 17.793], ["M6", 288.468, 23.193], ["M6", 288.468, 28.593],
  ["M6", 288.468, 33.993], ["M6", 288.468, 39.393], ["M6", 288.468, 44.793], ["M6", 288.468, 50.193], ["M6", 288.468, 55.593], ["M6", 288.468, 60.993],
  ["M6", 299.268, 1.593], ["M6", 299.268, 6.993], ["M6", 299.268, 12.393], ["M6", 299.268, 17.793], ["M6", 299.268, 23.193], ["M6", 299.268, 28.593],
  ["M6", 299.268, 33.993], ["M6", 299.268, 39.393], ["M6", 299.268, 44.793], ["M6", 299.268, 50.193], ["M6", 299.268, 55.593], ["M6", 299.268, 60.993],
  ["M6", 310.068, 1.593], ["M6", 310.068, 6.993], ["M6", 310.068, 12.393], ["M6", 310.068, 17.793], ["M6", 310.068, 23.193], ["M6", 310.068, 28.593],
  ["M6", 310.068, 33.993], ["M6", 310.068, 39.393], ["M6", 310.068, 44.793], ["M6", 310.068, 50.193], ["M6", 310.068, 55.593], ["M6", 310.068, 60.993],
]
