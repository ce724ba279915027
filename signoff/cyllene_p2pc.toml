include = "signoff/cyllene_p2pc.limits.toml"
design = "design.json"

# where the slice's views are; an early run points this at the placed slice's
[vars]
slice_views = "build/p2pc_slice/route"

[files]
synth = "build/cyllene_p2pc/synth/cyllene_p2pc.v"
def = "build/cyllene_p2pc/route/cyllene_p2pc.def"
gds = "build/cyllene_p2pc/route/cyllene_p2pc.gds"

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
gds = "$slice_views/p2pc_slice.gds"
lib = { slow = "$slice_views/p2pc_slice_ss.lib", typical = "$slice_views/p2pc_slice_tt.lib", fast = "$slice_views/p2pc_slice_ff.lib" }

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

[power]
macro_mw.fakeram7_64x256 = 3.5
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram7_2048x39 = 5.0
