include = "signoff/p2pc_slice.limits.toml"
design = "designs/p2pc_slice.json"

[files]
synth = "build/p2pc_slice/synth/p2pc_slice.v"
def = "build/p2pc_slice/route/p2pc_slice.def"
gds = "build/p2pc_slice/route/p2pc_slice.gds"

# Port budgets of the partition, derived from the top's in its constraints: header, verdict and
# retire ports take the top's budget plus 15 ps of top wiring, and the walker-facing ports leave
# 400 ps of a flop-to-flop cycle to the top's side of the transport stage.
[[timing.port]]
name = "hdr*"
modes = ["func"]
input_ns = [0.0, 0.265]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "verdict*"
modes = ["func"]
input_ns = [0.0, 0.265]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "retire*"
modes = ["func"]
input_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "walk_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fence_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "events*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "stray_retire*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "check_enable"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clocks, reset and test ports in func
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.285]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# every port in scan shift, from the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/p2pc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/p2pc_slice.shift.sdc"]

# bank SRAMs; the kit ships no simulation model of this one
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the slice's two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer in shift, and the tester drives rst_n on its own clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the eight chains are stitched after placement; scan_out is tied low in the RTL"

[power]
macro_mw.fakeram7_64x256 = 3.5
