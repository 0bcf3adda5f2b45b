include = "signoff/sf_slice.limits.toml"
design = "design.json"

# The layout folder can be set for a run of another build: -D layout=FOLDER
[vars]
layout = "build/flow"

[files]
synth = "build/synth/sf_slice.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.v"]

[[mode]]
name = "func"
sdc = ["constraints/sf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into sixteen chains after placement"

# Every port is driven by a 4x buffer and loads 10 fF, as the constraints set
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Shift mode keeps the functional port budgets, as the shift constraints do
[[timing.port]]
name = "cl*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "fl_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]

# Scan pins get 30% of the 10 ns shift period at each end
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
optional = true

# In functional mode the scan pins keep 30% of their chain's clock period at each end
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]
optional = true
