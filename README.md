# Cyllene-P2PC

Cyllene-P2PC is the peer-to-peer permission checker of a GPU-fabric PCIe 6.0 switch with eight GPU-facing
ports, in ASAP7 at 1.41 GHz (709 ps). Every translated request header gets a verdict: direct to a peer port
when a cached range of its requester covers it with the right permit, else upstream. The top level
`cyllene_p2pc` holds the walker, the invalidation and fence control, the register block and the statistics,
and four copies of the hardened partition `p2pc_slice`, one per pair of ports, each with five banks of
two 64x256 SRAMs. The design is described in `doc/plan.rst`, its ports and registers in
`doc/interface.rst`, the review in `doc/design_review.rst`.

![Routed top level](doc/images/cyllene_p2pc_routed.png)

The picture is the top after its ECO (layout run T17, `runs/top_layout.rst`): the four slices on the band of
port buffers along the south edge, the walker column between slices 1 and 2, the north strip with the clock trunk
and the transport stages, and the pins on the south and west edges. The routed slice of layout run L9 is in
`doc/images/p2pc_slice_routed.png`.

## Status

The slice is **signed off**: its whole sign-off run (run 11 in `runs/README.rst`) says SIGNOFF PASS with 27
checks passed. The top is **not signed off**. It is built from RTL through the clock tree, routing, an ECO on the
routed database and GDS with no router violation. Its whole sign-off run (run 12) passes 23 checks, and fails
slack, static IR drop and DRC, each listed in `signoff/pending` with its figure: setup misses by 22 ps at SS on the
fence control's sum paths, hold by 42 ps at FF on the slices' verdict and header inputs, the drop is 2.77% against
2%, and 910 M4 spacing markers stand in the sampled windows. Its other three failures were pending rows that no
longer match a failure (port buffers, scan-enable slew, clocks and levels now pass), and the rows are gone.

**RTL freeze** is declared at commit c025f2c. A later RTL change needs its reason from a report, a review or a
failing test, named in its commit message; the invalidation port's change of 149f139 gives the sign-off report it
came from.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, slice | 709 ps | setup +35.1 ps, hold +8.9 ps over every mode and corner | sign-off run 11 |
| core clock at SS, top | 709 ps | setup -22 ps at SS (90 endpoints), hold -42 ps at FF (725 endpoints); the flow's own timer after the ECO: -19.6 ps, TNS -0.77 ns, hold +3.1 ps at SS | sign-off run 12, layout run T17 |
| placed timing at SS | WNS at least -35 ps (5% of the period) | slice +9.3 ps, top +36.5 ps | layout runs L9 and T17 |
| hit latency | at most 8 cycles | 7 (`bench_hit_latency_cycles`) | sign-off run 11 |
| slice throughput | at least 1.7 headers a cycle | 1.812 (`bench_slice_throughput`) | sign-off run 11 |
| slice cells | about 70,000 | 65,597 synthesized, 81,562 routed (BANKS = 5) | sign-off run 11 |
| top cells of its own | about 25,000 | 36,448 placed, 62,868 after the tree, hold repair and ECO | layout run T17 |
| utilization in the slice | 62% within 2 points (routed) | 62.31% | own check, layout run L9 |
| channels between slices | at most 12 um | 11.88 um | own check, layout run T17 |
| SLVT share | at most 28% of the cells | slice 15.2%, top 18.4% | own check, runs L9 and T17 |
| spare cells | about 1.5%, every flop within 25 um | slice 1.35%, 20.3 um; top 0.84%, 22.8 um | own check, runs L9 and T17 |
| static IR drop | 1% slice, 2% top | slice 0.44% (3.1 mV); top 2.77% at slice 0 with the 19 x 7 bump array (3.69% in run 12, which still read the 17-column feed points) | sign-off runs 11 and 12 |
| power (first cut 53 mW a slice) | | slice 90.6 mW on the workload at TT, 74.2 mW of it in the SRAMs | sign-off run 11 |
| scan | full scan, chains in one domain | 8 slice chains of 1,873 to 1,874 flops; top chains 0 to 7 of 8,907 to 8,912 flops, chain 8 of 88; every bit flushed | own check |
| four-state reset | no control output unknown after reset | none at either level | own check |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off runs 11 and 12 |
| mutants | 26 of 30, 14 of 20 in control | slice 28 of 30 and 16 of 20; top 27 of 30 and 18 of 20 | sign-off runs 11 and 12 |

The main open items are the top's port paths and the depth of its clock tree. The top's flops stand about 735 ps
behind the clock pin, and on a port path the 5% derates apply to all of it on both sides, so hold at FF on the
slices' inputs calls for hold buffers that the setup margin at SS can hardly pay for; the fence control's sum paths
in the 20 um east column are the worst internal ones. `runs/top_layout.rst` gives the runs and what was tried.

## Building and testing

The test command, which CI runs, is `make ci`. It runs two lanes side by side. The function lane runs the
sign-off command's bench, mutant and coverage checks at both levels. The layout lane builds both levels from RTL
through the clock trees, detailed routing, the top's ECO and GDS at full size, runs the early sign-off on each placed DEF, the
floorplan and scan check, the project's own checks (`make own-checks`, each shown failing on its bad case by
`make own-checks-fails`), the equivalence of each routed netlist with its RTL, and the sign-off command's
constraint, macro, supply, routing and slack checks on both routed levels. A failure that `signoff/pending`
lists passes; any other fails the run. `make signoff` rebuilds both levels to GDS and runs the whole sign-off of
each, the slice first, then the own checks. `make model` runs the two Murphi models (outside CI).

The project's own checks cover what the sign-off command does not measure: utilization and channels, SLVT share,
spare cells, a scan flush of every chain on each level's routed netlist, a four-state reset check of the RTL, and
flat timing of the top with the four slices' netlists and parasitics at SS and FF in both modes. No constraint
limits slew on clock paths, so no clock-pin slew script is needed.

The project needs the machine's `signoff` command (its sign-off), and the team's synthesis, layout,
simulation and equivalence tools with OpenROAD, KLayout and the ASAP7 platform of OpenROAD-flow-scripts;
`tools/` holds all that names those tools, with their versions and steps in `tools/README.rst`. Make `build/` a
link to a folder under /var/cache before building.
