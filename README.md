# Cyllene-P2PC

Cyllene-P2PC is the peer-to-peer permission checker of a GPU-fabric PCIe 6.0 switch with eight GPU-facing
ports, in ASAP7 at 1.41 GHz (709 ps). Every translated request header gets a verdict: direct to a peer port
when a cached range of its requester covers it with the right permit, else upstream. The top level
`cyllene_p2pc` holds the walker, the invalidation and fence control, the register block and the statistics,
and four copies of the hardened partition `p2pc_slice`, one per pair of ports, each with four banks of
two 64x256 SRAMs, 38 SRAMs in all. The design is described in `doc/plan.rst`, its ports and registers in
`doc/interface.rst`, the review in `doc/design_review.rst`.

![Routed top level](doc/images/cyllene_p2pc_routed.png)

The picture is the top after its ECO (layout run T32, `runs/top_layout.rst`): the four slices on the band of
port buffers along the south edge, the walker column between slices 1 and 2 with the fence control under its
macros, the north strip with the clock trunk, the rst_n tree and the transport stages, and the pins on the south
and west edges. The routed slice of layout run L14 is in `doc/images/p2pc_slice_routed.png`.

## Status

Stepping A0 at four banks. The slice is **signed off**: its whole sign-off (run 14 in `runs/README.rst`, layout
L14, commit 68733ab) says SIGNOFF PASS with 28 checks. The top is **not signed off**: its whole sign-off
(run 15, layout T32, commit 64760c7) passes 26 checks, among them slack at every mode and corner, electrical,
equivalence, gate-level simulation, LVS, coverage, mutants and levels, and fails clocks: one port register stands
37 ps after the mean clock arrival at TT and 41 ps at FF, against 35.45 ps. Its IR and DRC checks met their bars
(1.32% of drop; no marker outside the rules that stock blocks break too) and were marked failed only because their
pending rows, removed during the run, were still listed; the rows are gone. What stays open is listed in
`signoff/pending` and below.

Stepping A1 is built as far as its ECOs: the RTL patches in `eco/`, the ECO scripts, its tests and its
sign-off configurations exist, and a trial on a copy of the four-bank A0 gave the slice's ECO (28 gates, 4 spare
flops, proved equivalent) but missing setup by 154.5 ps on the bank grant paths, and the top's (28 gates, 1
flop) missing by 2.5 ps. A1 is not signed off, and `make signoff` runs A0 only.

**RTL freeze** is declared at commit c025f2c. A later RTL change needs its reason from a report, a review or a
failing test, named in its commit message: the invalidation port's change of 149f139 gives the sign-off report
it came from, and the change to four banks (4f337ae) a review of the sizing rule.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, slice | 709 ps | setup +26.8 ps, hold +7.0 ps over every mode and corner | sign-off run 14 |
| core clock at SS, top | 709 ps | setup +6.5 ps, hold +0.4 ps over every mode and corner | sign-off run 15 |
| placed timing at SS | WNS at least -35 ps (5% of the period) | slice +4.3 ps, top +51.7 ps | layout runs L14 and T32 |
| outline | slice at most 33,500 um2, die at most 225,000 um2, 2.5:1 | slice 119.18 x 260.01 um (30,987 um2), die 725.98 x 290.25 um (210,715 um2) | sign-off runs 14 and 15 |
| hit latency | at most 8 cycles | 7 (`bench_hit_latency_cycles`) | sign-off run 14 |
| slice throughput | at least 1.7 headers a cycle | 1.783 (`bench_slice_throughput`) | sign-off run 14 |
| slice cells | about 70,000 | 55,157 synthesized, 70,623 routed | sign-off run 14 |
| top cells of its own | about 25,000 | 28,208 synthesized, 36,634 placed, 64,447 after the tree, repair and ECO | layout run T32 |
| utilization in the slice | 62% within 2 points (routed) | 63.43% | own check, layout run L14 |
| channels between slices | at most 12 um | 11.72 um | own check, layout run T32 |
| SLVT share | at most 28% of the cells | slice 15.7%, top 22.5% | own check, runs L14 and T32 |
| spare cells | about 1.5%, every flop within 25 um | slice 1.44%, 19.5 um; top 1.30%, 18.6 um | own check, runs L14 and T32 |
| static IR drop | 1% slice, 2% top, 3% in all | slice 0.45% (3.2 mV); top 1.32% on VSS, 1.15% on VDD | sign-off runs 14 and 15 |
| power (first cut 53 mW a slice) | | slice 73.6 mW, top 358.3 mW with the slices' own on the workload at TT | sign-off runs 14 and 15 |
| scan | full scan, chains in one domain | 8 slice chains of 1,644 to 1,645 flops; top chains 0 to 7 of 7,992 to 7,997 flops, chain 8 of the reg_clk domain; every bit flushed | own check |
| four-state reset | no control output unknown after reset | none at either level | own check |
| flat timing | setup and hold across the slice boundaries | setup met at SS in both modes; hold -2.1 ps at FF (listed) | own check, T32 with L14 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off runs 14 and 15 |
| mutants | 26 of 30, 14 of 20 in control | slice 29 of 30 and 16 of 20; top 29 of 30 and 19 of 20 with the directed runs that came after run 15 (27 and 18 in it) | sign-off run 14, CI on e1a663f |

Open at the top: the port skew of the transport flops of slice 0's middle fill stage, whose clock gate's 134
registers stand about 30 ps after the mean at SS and 37 to 41 ps at TT and FF; the ECO found no earlier net of
the tree within 60 um of the gate to move its clock pin to. In the flat timing of the top with the slices' netlists, hold misses by 2.1 ps at
FF on verdict6_ready into slice 3's output queue, where the top's sign-off with the slices as timing views
reads +0.4 ps. The three directed runs for the top's surviving mutants came after run 15; CI on commit e1a663f
(a clean clone with an empty HOME, 23 steps passed, 0 failed, 2,358 s) ran the benches, mutants and coverage of
both levels with them, and rebuilt both final layouts byte for byte equal to those signed off in runs 14 and 15.
`runs/top_layout.rst` gives the layout runs and what was tried.

## Building and testing

The test command, which CI runs, is `make ci`. It runs three lanes side by side. The function lane runs the
sign-off command's bench, mutant and coverage checks at both levels. The layout lane builds both levels from RTL
through the clock trees, detailed routing, the top's ECO and GDS at full size, runs the early sign-off on the
top's placed DEF, the floorplan and scan check, the project's own checks (`make own-checks`, each shown failing on
its bad case by `make own-checks-fails`, and the GDS XOR of two steppings by `make check-gds-xor-fails`), the
equivalence of each routed netlist with its RTL, and the sign-off command's constraint, macro, supply, routing
and slack checks on the routed top. The third lane starts once the slice is built and runs the slice's early and
layout checks while the top is built. A failure that `signoff/pending`
lists passes; any other fails the run. `make signoff` rebuilds both levels to GDS and runs the whole sign-off of
each, the slice first, then the own checks. `make handoff` writes the hand-off views of both steppings from
their final databases (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of each mode, pin order, spare
map) and fails for a stepping that is not built. `make model` runs the two Murphi models (outside CI).

The project's own checks cover what the sign-off command does not measure: utilization and channels, SLVT share,
spare cells, a scan flush of every chain on each level's routed netlist, a four-state reset check of the RTL, and
flat timing of the top with the four slices' netlists and parasitics at SS and FF in both modes. No constraint
limits slew on clock paths, so no clock-pin slew script is needed.

The project needs the machine's `signoff` command (its sign-off), and the team's synthesis, layout,
simulation and equivalence tools with OpenROAD, KLayout and the ASAP7 platform of OpenROAD-flow-scripts;
`tools/` holds all that names those tools, with their versions and steps in `tools/README.rst`. Make `build/` a
link to a folder under /var/cache before building.
