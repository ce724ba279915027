# Cyllene-P2PC

Cyllene-P2PC is the peer-to-peer permission checker of a GPU-fabric PCIe 6.0 switch with eight GPU-facing
ports, in ASAP7 at 1.41 GHz (709 ps). Every translated request header gets a verdict: direct to a peer port
when a cached range of its requester covers it with the right permit, else upstream. The top level
`cyllene_p2pc` holds the walker, the invalidation and fence control, the register block and the statistics,
and four copies of the hardened partition `p2pc_slice`, one per pair of ports, each with five banks of
two 64x256 SRAMs. The design is described in `doc/plan.rst`, its ports and registers in
`doc/interface.rst`, the review in `doc/design_review.rst`.

![Placed top level](doc/images/cyllene_p2pc_placed.png)

The picture is the placed top of run 2 (runs/README.rst), drawn before the change to five banks.

## Status

The design is **not signed off**. Both levels are synthesized and placed at full size; neither has a
clock tree at the top, routing, GDS or a whole sign-off run yet. Open items stand in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS | 709 ps | slice WNS +15 ps, top WNS -163 ps at placement (bar for placement: -35 ps) | runs 3, 4 |
| hold at FF | 0 ps | not measured (no clock tree at the top) | |
| hit latency | at most 8 cycles | 7 (`bench_hit_latency_cycles`) | bench, cc90add |
| slice throughput | at least 1.7 headers a cycle | 1.793 (`bench_slice_throughput`) | bench, cc90add |
| slice cells | about 70,000 | 65,159 synthesized, 72,912 placed (BANKS = 5) | run 3 |
| top cells of its own | about 25,000 | 26,918 synthesized, 34,015 placed | runs 2, 4 |
| utilization in the slice | 62% within 2 points (routed) | 58.3% placed, sized for routed 62% | run 3 |
| channels between slices | at most 12 um | 12 um | floorplan |
| SLVT share | at most 28% | slice 6.9%, top 8.9% placed | runs 3, 4 |
| spare cells | about 1.5%, every flop within 25 um | slice 1.45%, 20.3 um; top 1.38%, 20.4 um | runs 3, 2 |
| static IR drop | 1% slice, 2% top | not measured | |
| scan | full scan, chains in one domain | 8 slice chains on `clk`; top chains 0 to 7 on `clk`, 8 on `reg_clk` | runs 1, 2 |

## Building and testing

The test command, which CI runs, is `make ci`: the sign-off command's `lock,design,bench` checks at both
levels, synthesis and placement of both levels at full size, the early sign-off run on each placed DEF,
the floorplan and scan check (`scripts/check_floorplan.py`, which `make check-floorplan-fails` shows
failing on a bad case), and equivalence of each level's placed netlist with its RTL. `make model` runs the
two Murphi models (outside CI). `make signoff` is written but has not been run, since routing is not built.

The project needs the machine's `signoff` command (its sign-off), and the team's synthesis, layout,
simulation and equivalence tools with OpenROAD and the ASAP7 platform of OpenROAD-flow-scripts; `tools/`
holds all that names those tools, with their versions in `tools/README.rst`. Make `build/` a link to a
folder under /var/cache before building.
