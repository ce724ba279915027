# Sign-off tables of the top that steppings A0 and A1 share

[[mode]]
name = "func"
sdc = ["constraints/cyllene_p2pc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cyllene_p2pc.shift.sdc"]

# SRAMs of the slices, the requester index and the range table
# The kit ships no model of the first two, and its 2048x39 model ORs the written word into the old one.
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

# the hardened slice, placed four times
[[macro]]
name = "p2pc_slice"
lef = "$slice_views/p2pc_slice.lef"
gds = "$slice_gds"
lib = { slow = "$slice_views/p2pc_slice_ss.lib", typical = "$slice_views/p2pc_slice_tt.lib", fast = "$slice_views/p2pc_slice_ff.lib" }

# The slices are hardened blocks, so the top sees rst_n end at their pins; each slice's own
# sign-off run checks the synchronizer behind its pin.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_slice0.rst_n", "u_slice1.rst_n", "u_slice2.rst_n", "u_slice3.rst_n"]
modes = ["func"]
reason = "each slice releases rst_n through its own two-stage reset synchronizer, which the slice's sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a two-stage reset synchronizer in each domain and each slice"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift, and the tester drives both resets on its own clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_reg_port.acknowledge_level"]
reason = "request and acknowledge levels of the four-phase register handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.u_host_held.q", "u_reg_block.u_read_data.q"]
reason = "address, write data and read data stay stable while the level that qualifies them crosses, and the capturing clock gate opens only on that level synchronized"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the nine chains are stitched after placement; scan_out is tied low in the RTL"

# code that no input reaches
[[coverage.exclude]]
module = "p2pc_bank"
text = ["end else if (engine_wait != 5'h1F) begin"]
reason = "in ENGINE_WRITE the write is forced once engine_wait reaches FILL_PATIENCE - 1 (15), and nothing goes ahead of a forced write, because a forced scan needs no read-modify-write under way; engine_wait enters the state at 0, so it stays below 17 there and the saturation arm is never taken"

[[coverage.exclude]]
module = "p2pc_fence_control"
text = ["default: begin"]
reason = "defensive default of the state case: the state flop is reset to FENCE_IDLE and only ever loaded with the five named states, so the three other codes never occur"
