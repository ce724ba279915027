# Cyllene-P2PC top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000                  # twice the top's own 25,000

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# headers from the abutting header-processing block
[[timing.port]]
name = "hdr*"
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.285]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "verdict*"
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.285]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "retire*"
modes = ["func"]
input_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# invalidation from the management unit across the die
[[timing.port]]
name = "inv*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clocks, resets and test ports in func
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

[[goal]]
figure = "bench_slice_throughput"
min = 1.7

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 8

# outline at RTL freeze: 2.5:1 around four slices at 62% utilization, the walker column,
# two 12 um channels and the side columns (about 738 x 295 um), with 3% for the side columns
[[goal]]
figure = "die_area_um2"
max = 225000

# power of sustained traffic with the four slices, about 14% below release 1.1's 407.1 mW
[[goal]]
figure = "power_mw"
max = 350

# SRAM power of the specification, for power and static IR drop, over the workload's
# sustained phase, in which every lane is offered a header each cycle
[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram7_2048x39 = 5.0
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"
