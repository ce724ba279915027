# Cyllene-P2PC slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 140000                 # twice the planned 70,000

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# outline at RTL freeze: eight 64x256 in two columns with their halos and the cells of four
# banks at 62% utilization (about 119 x 268 um), with 5% for utilization down to 60%
[[goal]]
figure = "die_area_um2"
max = 33500

# power of sustained traffic, about 15% below release 1.1's 84.4 mW
[[goal]]
figure = "power_mw"
max = 72

# SRAM power of the specification, for power and static IR drop, over the workload's
# sustained phase, in which every lane is offered a header each cycle
[power]
macro_mw.fakeram7_64x256 = 3.5
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"
