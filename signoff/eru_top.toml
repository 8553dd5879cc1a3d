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

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats NONSEQ and SEQ alike, so HTRANS[1] alone marks a transfer (interface specification, AHB-Lite registers)"

# Clock-domain crossings, all in the hub
[[crossing]]
scheme = "synchroniser"
from = ["u_hub.ports_blocked", "u_hub.u_ahb_regs.copy_grant", "u_hub.u_ahb_regs.write_request", "u_hub.u_copier.copy_request", "u_hub.u_copier.restart", "u_hub.u_copier.write_done", "u_hub.u_errors.sticky"]
reason = "handshake levels and sticky error bits, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_hub.u_ahb_regs.write_index", "u_hub.u_ahb_regs.write_data", "u_hub.u_ahb_regs.write_clear", "u_hub.u_ahb_regs.table_entry", "u_hub.u_ahb_regs.epoch"]
reason = "held in the fabric domain while write_request or copy_grant is up; the copier loads them only on the synchronized request or grant"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_hub.g_port[*].u_port.cmd_ready", "u_hub.u_return.ret_valid"]
modes = ["func"]
reason = "the ports' ready and return valid are cleared at once when the core reset is asserted, through the clear of the core reset synchronizer, and released from its last stage; a core reset abandons every command and return in flight (interface specification, Resets), so a command offered in the cycle of the clear need not be taken by either side. The fabric reset reaches the ports only through the two-flop synchronizer after its own reset synchronizer, at a clk edge"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_hub.u_hub_reset.chain", "u_hub.u_trunk_reset.chain", "u_hub.u_link_reset.chain", "u_corner.u_reset_pipe.chain", "g_slice[*].u_stop.u_reset_pipe.chain"]
modes = ["func"]
reason = "the reset stages that carry the synchronized core reset to the stops, the slices and the links are cleared at once with it and released one stage a cycle; an assertion in eru_reset_pipe checks each release in every bench run"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_hub.u_ahb_regs.*"]
modes = ["func"]
reason = "HRESETn is the AHB-Lite block's own bus reset, released by the bus with hclk and timed as an hclk input; the bus state clears on it at once and the master table on the next hclk edge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "core and fabric resets, asserted at any time and released through the hub's reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers so that the tester drives every reset, and holds them still during shift"
