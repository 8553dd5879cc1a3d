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

# Structure
[[allow]]
what = "constant_output"
names = ["ret_status[1]"]
reason = "status 2 (a rejected LOAD) comes from the hub alone; the slice port keeps the unit's two-bit return status"

[[allow]]
what = "unread_input"
names = ["cmd_data[112]", "cmd_data[113]", "cmd_data[114]"]
reason = "ereg bits 5 to 3 name the slice, which the hub has already decoded"

[[allow]]
what = "unread_input"
names = ["nrsp_data[0]", "nrsp_data[1]", "nrsp_data[2]", "nrsp_data[3]", "nrsp_data[4]", "nrsp_data[5]", "nrsp_data[6]", "nrsp_data[7]", "nrsp_data[8]", "nrsp_data[9]", "nrsp_data[10]", "nrsp_data[11]", "nrsp_data[12]", "nrsp_data[13]", "nrsp_data[14]", "nrsp_data[15]"]
reason = "the response's source node is not used: the tag alone names the operation"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset bypass of its own; scan_en drives its scan enables and clock-gate test pins"
