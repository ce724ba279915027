# Cyllene-P2PC

Cyllene-P2PC is the peer-to-peer permission checker of a GPU-fabric PCIe 6.0 switch with eight GPU-facing
ports, in ASAP7 at 1.41 GHz (709 ps). Every translated request header gets a verdict: direct to a peer port
when a cached range of its requester covers it with the right permit, else upstream. The top level
`cyllene_p2pc` holds the walker, the invalidation and fence control, the register block and the statistics,
and four copies of the hardened partition `p2pc_slice`, one per pair of ports, each with five banks of
two 64x256 SRAMs. The design is described in `doc/plan.rst`, its ports and registers in
`doc/interface.rst`, the review in `doc/design_review.rst`.

![Routed top level](doc/images/cyllene_p2pc_routed.png)

The picture is the routed top of run 7a (`runs/README.rst`): the four slices, the walker column
between slices 1 and 2, the north strip with the clock trunk, and the pins on the south edge. The routed slice
of layout run L8 is in `doc/images/p2pc_slice_routed.png`.

## Status

The design is **not signed off**. Both levels are routed at full size with no router violation and streamed to
GDS, and each has had a whole sign-off run. The slice passes every check of its run but mutants, whose bar
its newer directed tests now meet. The top misses setup by 478 ps and hold by 78 ps after routing, and its run
lists those misses with the rest. Every
open item stands in `signoff/pending`, with its figure.

**RTL freeze** is declared at commit c025f2c. A later RTL change needs its reason from a report, a review or a
failing test, named in its commit message.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, slice | 709 ps | setup +15.9 ps, hold +6.4 ps over every mode and corner | sign-off run 9 |
| core clock at SS, top | 709 ps | routed: WNS -478 ps, TNS -61.2 ns, clock skew 209 ps; sign-off: setup -490 ps at SS, hold -127 ps at FF | run 7a, sign-off run 10 |
| placed timing, top (issue bar -35 ps) | WNS at least -35 ps | -319 ps | run 5 |
| hit latency | at most 8 cycles | 7 (`bench_hit_latency_cycles`) | sign-off run 9 |
| slice throughput | at least 1.7 headers a cycle | 1.812 (`bench_slice_throughput`) | sign-off run 9 |
| slice cells | about 70,000 | 65,597 synthesized, 82,401 routed (BANKS = 5) | sign-off run 9, layout run L8 |
| top cells of its own | about 25,000 | 28,209 synthesized, 42,672 after the clock tree | run 7a |
| utilization in the slice | 62% within 2 points (routed) | 59.4% | own check, layout run L8 |
| channels between slices | at most 12 um | 11.6 um | own check, run 7a |
| SLVT share | at most 28% of the cells | slice 9.7%, top 32.1% | own check, runs L8 and 7a |
| spare cells | about 1.5%, every flop within 25 um | slice 1.33%, 19.2 um; top 0.78%, two flops up to 81 um | own check, runs L8 and 7a |
| static IR drop | 1% slice, 2% top | slice 0.70% (4.9 mV); top 3.97% at the east column | sign-off run 9, power run of the top |
| power (first cut 53 mW a slice) | | slice 90.5 mW on the workload at TT, 74.2 mW of it in the SRAMs; die 427 mW | sign-off run 9, power run of the top |
| scan | full scan, chains in one domain | 8 slice chains of 1,874 to 1,875 flops; top chains 0 to 7 of 8,760 to 8,765 flops, chain 8 of 88; every bit flushed | own check |
| four-state reset | no control output unknown after reset | none at either level | own check |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off run 9 |
| mutants (top: passes, sign-off run 10) | 26 of 30, 14 of 20 in control | slice 27 of 30 and 15 of 20 with the newer directed tests (23 and 15 in sign-off run 9) | mutant run on 4acd592 |

The main open items are the top's timing (long wires in one cycle between the transport stages, the slices,
the register block and the invalidation port, and 209 ps of clock skew), the top's port buffers under the
slices, 928 M4 spacing markers in the top's GDS, the top's IR drop (3.97% against 2% at the east column), the top's SLVT and spare shares, and the slice's utilization
(59.4%). The slice has not been run whole again since its newer directed tests, so the top's levels check stays
open. Each is in `signoff/pending` with its figure.

## Building and testing

The test command, which CI runs, is `make ci`. It runs two lanes side by side. The function lane runs the
sign-off command's bench, mutant and coverage checks at both levels. The layout lane builds both levels from RTL
through the clock trees, detailed routing and GDS at full size, runs the early sign-off on each placed DEF, the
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
