# Cyllene-P2PC

Cyllene-P2PC is the peer-to-peer permission checker of a GPU-fabric PCIe 6.0 switch with eight GPU-facing
ports, in ASAP7 at 1.41 GHz (709 ps). Every translated request header gets a verdict: direct to a peer port
when a cached range of its requester covers it with the right permit, else upstream. The top level
`cyllene_p2pc` holds the walker, the invalidation and fence control, the register block and the statistics,
and four copies of the hardened partition `p2pc_slice`, one per pair of ports, each with four banks of
two 64x256 SRAMs, 38 SRAMs in all. The design is described in `doc/plan.rst`, its ports and registers in
`doc/interface.rst`, the review in `doc/design_review.rst`.

![Routed top level](doc/images/cyllene_p2pc_routed.png)

The picture is the top after its ECO (layout run T39, `runs/top_layout.rst`): the four slices on the band of
port buffers along the south edge, the walker column between slices 1 and 2 with the fence control under its
macros, the north strip with the clock trunk, the rst_n tree and the transport stages, and the pins on the south
and west edges. The routed slice of layout run L15 is in `doc/images/p2pc_slice_routed.png`. Chip integration
finds the outline, pins, clocks, budgets, power and the steppings in `doc/integration.rst`.

## Status

Both steppings at four banks. Release 1.0 is **not made**: a release allows nothing open, and one check of the
top stays open.

| level, stepping | whole sign-off | verdict |
|---|---|---|
| slice A0 (layout L15, commit 9d7d45e) | run 16 | **SIGNOFF PASS**, 28 checks |
| slice A1 (8-gate ECO of L15) | run 17 | **SIGNOFF PASS**, 29 checks with frozen |
| top A0 (layout T39, commit 733e5eb) | run 19 | **SIGNOFF OPEN**: 28 checks pass, clocks open (pending) |
| top A1 (3-gate ECO of T39) | run 20 | 29 checks pass, clocks fails as in A0 (the pending row named A1 only after the run; clocks alone then reads open) |

The open check is the top's port skew: two port registers of the register block's read data stage stand 40.3 ps
after the mean clock arrival at TT and 47.0 ps at FF, against 35.45 ps. One clock gate serves 32 registers that
spread over 413 um from the register block to the register port, and its branch reaches the far ones late. Four
attempts are recorded in `runs/top_layout.rst` and in the row of `signoff/pending`.

The A0 lane arbiters have the round-robin form with the priority held at lane 0, and the fenced flag of
`STATUS[9]` has its flop held clear (commit 9d7d45e, from the review row U1 and the A1 trial that missed setup by
154.5 ps on the grant paths). A1 then replaces two next-state modules' gates with spare gates: 8 in the slice and 3
at the top, no spare flop, proved equivalent to the patched RTL, with GDS that differs from A0 on metal and via
layers only.

**RTL freeze** is declared at commit c025f2c. A later RTL change needs its reason from a report, a review or a
failing test, named in its commit message: the invalidation port's change of 149f139, the change to four banks
(4f337ae) and the A1-ready arbiter and flag (9d7d45e) give theirs.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, slice | 709 ps | A0 setup +17.7 ps, hold +8.1 ps; A1 +17.2 ps, +8.1 ps, over every mode and corner | sign-off runs 16 and 17 |
| core clock at SS, top | 709 ps | A0 and A1 setup +29.6 ps, hold +0.6 ps over every mode and corner | sign-off runs 19 and 20 |
| port skew at the top | within 5% of the period | 40.3 ps at TT, 47.0 ps at FF against 35.45 ps (open) | sign-off run 19 |
| placed timing at SS | WNS at least -35 ps (5% of the period) | slice -42.2 ps (missed at placement; routed +17.7 ps), top +49.7 ps | layout runs L15 and T39 |
| outline | slice at most 33,500 um2, die at most 225,000 um2, 2.5:1 | slice 119.23 x 260.28 um (31,034 um2), die 726.68 x 290.52 um (211,114 um2) | sign-off runs 16 and 19 |
| hit latency | at most 8 cycles | 7 (`bench_hit_latency_cycles`) | sign-off run 16 |
| slice throughput | at least 1.7 headers a cycle | A0 1.783, A1 1.739 (`bench_slice_throughput`) | sign-off runs 16 and 17 |
| slice cells | about 70,000 | 55,589 synthesized, 70,244 routed | sign-off run 16 |
| top cells of its own | about 25,000 | 28,009 synthesized, 36,222 placed, 49,558 after the tree, repair and ECO | layout run T39 |
| utilization in the slice | 62% within 2 points (routed) | 62.69% | own check, layout run L15 |
| channels between slices | at most 12 um | 11.66 um | own check, layout run T39 |
| SLVT share | at most 28% of the cells | slice 15.5%, top 13.9% | own check, runs L15 and T39 |
| spare cells | about 1.5%, every flop within 25 um | slice 1.41%, 18.9 um; top 1.60%, 19.9 um; the same on both A1 databases | own check, runs L15 and T39 |
| A1 change | at most 30 gates a change from spares, metal only | slice 8 gates, top 3, no flop; GDS XOR passes at both levels | ECOs of L15 and T39 |
| static IR drop | 1% slice, 2% top, 3% in all | slice 0.37% (2.6 mV); top 1.32% on VSS, 1.17% on VDD | sign-off runs 16 and 19 |
| power (first cut 53 mW a slice) | | slice 73.3 mW, top 357.3 mW with the slices' own on the workload at TT | sign-off runs 16 and 19 |
| scan | full scan, chains in one domain | 8 slice chains; top chains 0 to 7 through the slices and the top's clk flops, chain 8 of the reg_clk domain; every bit flushed | own check |
| four-state reset | no control output unknown after reset | none at either level | own check |
| flat timing | setup and hold across the slice boundaries | met at SS and FF in both modes | own check, T39 with L15 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off runs 16 and 19 |
| mutants | 26 of 30, 14 of 20 in control | slice 28 of 30 and 16 of 20, top 29 of 30 and 19 of 20; with the merged bench, which alone counts at a release, slice 29 of 30 and 16 of 20, top 29 of 30 and 19 of 20 | sign-off runs 16 and 19, then mutant runs of the merged bench |

CI on commit f7b8114 (a clean clone with an empty HOME) passed 23 steps in 2,158 s and rebuilt both final layouts
byte for byte equal to those of runs 16 and 19; the commits after it change records only.
Sign-off runs 16, 17 and 19 ran the benches of their time, with the directed runs as extra benches; the merged
bench (commit 2efcf54) has one harness and twelve runs that hold every test, and its mutant and coverage runs,
its bench runs at both steppings, and CI use it. `runs/README.rst` holds the records of every run named here.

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
each, the slice first, then the own checks; then it makes each level's A1 ECO on that database, signs it off
against the patched RTL and runs the spare-cell distance check and the GDS XOR of A0 and A1. `make handoff` writes the hand-off views of both steppings from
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
