include = "signoff/eru_top.limits.toml"
design = "designs/eru_top.json"
patience = 4

[vars]
build = "build"

[files]
synth = "$build/eru_top/synth/eru_top.v"
def = "$build/eru_top/6_final/6_final.def"
gds = "$build/eru_top/6_final/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "eru_slice"
lef = "$build/eru_slice/views/eru_slice.lef"
gds = "$build/eru_slice/6_final/6_final.gds"
lib = { slow = "$build/eru_slice/views/eru_slice_SS.lib", fast = "$build/eru_slice/views/eru_slice_FF.lib", typical = "$build/eru_slice/views/eru_slice_TT.lib" }

[[mode]]
name = "func"
sdc = ["constraints/eru_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eru_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

# Port budgets the specification leaves to the implementation
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 0.750]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.345]
output_ns = [0.0, 0.345]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The shift mode keeps the functional budgets, which its 10 ns cycle covers easily
[[timing.port]]
name = ["cmd*", "ret*"]
modes = ["shift"]
input_ns = [0.0, 0.345]
output_ns = [0.0, 0.345]

[[timing.port]]
name = ["nreq*", "nrsp*", "link_*"]
modes = ["shift"]
input_ns = [0.0, 0.240]
output_ns = [0.0, 0.240]

[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["shift"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]
