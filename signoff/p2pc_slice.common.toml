# Sign-off tables of the slice that steppings A0 and A1 share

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

# The slice is tested within the top's bench, which also simulates the top's SRAMs.
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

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

# header fields that no rule reads: address bits 1:0 of a 4DW header, the PCIe tag and byte
# enables (DW1 15:0, the port's own tag names the verdict), and DW0 23:12 (traffic class,
# attributes, TH, TD, EP); of the fill, the range's valid bit and its two reserved bits
[[allow]]
what = "unread_input"
names = ["hdr*_data[0]", "hdr*_data[1]", "hdr*_data[64]", "hdr*_data[65]", "hdr*_data[66]", "hdr*_data[67]", "hdr*_data[68]", "hdr*_data[69]", "hdr*_data[70]", "hdr*_data[71]", "hdr*_data[72]", "hdr*_data[73]", "hdr*_data[74]", "hdr*_data[75]", "hdr*_data[76]", "hdr*_data[77]", "hdr*_data[78]", "hdr*_data[79]", "hdr*_data[108]", "hdr*_data[109]", "hdr*_data[110]", "hdr*_data[111]", "hdr*_data[112]", "hdr*_data[113]", "hdr*_data[114]", "hdr*_data[115]", "hdr*_data[116]", "hdr*_data[117]", "hdr*_data[118]", "hdr*_data[119]",
         "fill_data[6]", "fill_data[132]", "fill_data[133]"]
reason = "the checker reads only Fmt, Type, AT, Length, the requester ID and the address of a header, and a fill is valid by fill_valid"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the eight chains are stitched after placement; scan_out is tied low in the RTL"

# code that no input reaches
[[coverage.exclude]]
module = "p2pc_bank"
text = ["end else if (engine_wait != 5'h1F) begin"]
reason = "in ENGINE_WRITE the write is forced once engine_wait reaches FILL_PATIENCE - 1 (15), and nothing goes ahead of a forced write, because a forced scan needs no read-modify-write under way; engine_wait enters the state at 0, so it stays below 17 there and the saturation arm is never taken"
