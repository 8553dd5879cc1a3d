include = "signoff/eru_slice.limits.toml"
design = "designs/eru_slice.json"

[vars]
build = "build"

[files]
synth = "$build/eru_slice/synth/eru_slice.v"
def = "$build/eru_slice/6_final/6_final.def"
gds = "$build/eru_slice/6_final/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/eru_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eru_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

# Port budgets of the slice (the top's part of each boundary path)
[[timing.port]]
name = "cmd_valid"
input_ns = [0.0, 0.5175]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cmd_data*"
input_ns = [0.0, 0.5175]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ret_valid*"
output_ns = [0.0, 0.5175]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ret_tag*"
output_ns = [0.0, 0.5175]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ret_status*"
output_ns = [0.0, 0.5175]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ret_data*"
output_ns = [0.0, 0.5175]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.414]
output_ns = [0.0, 0.414]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
