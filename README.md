# Cyllene-P2PC

Cyllene-P2PC is the peer-to-peer permission checker of a GPU-fabric PCIe 6.0 switch with eight GPU-facing
ports, in ASAP7 at 1.41 GHz (709 ps). Every translated request header gets a verdict: direct to a peer port
when a cached range of its requester covers it with the right permit, else upstream. The top level
`cyllene_p2pc` holds the walker, the invalidation and fence control, the register block and the statistics,
and four copies of the hardened partition `p2pc_slice`, one per pair of ports, each with four banks of
two 64x256 SRAMs, 38 SRAMs in all. The design is described in `doc/plan.rst`, its ports and registers in
`doc/interface.rst`, the review in `doc/design_review.rst`.

![Routed top level](doc/images/cyllene_p2pc_routed.png)

The picture is the top after its ECO (layout run T42, `runs/top_layout.rst`): the four slices on the band of
port buffers along the south edge, the walker column between slices 1 and 2 with the fence control under its
macros, the north strip with the clock trunk, the rst_n tree and the transport stages, and the pins on the south
and west edges. The routed slice of layout run L16 is in `doc/images/p2pc_slice_routed.png`. Chip integration
finds the outline, pins, clocks, budgets, power and the steppings in `doc/integration.rst`.

## Release 1.2

Release 1.2 is commit 1cc04b7. It cuts the power of sustained traffic from 84.4 to 69.6 mW a slice and from
407.1 to 332.5 mW for the die, against the goals of 72 and 350 mW, by clocking each of the 38 SRAMs through a
clock gate that opens only in cycles that read or write it (the design plan, SRAM clock gates). The SRAM model
charges its clock pin's energy at every edge, and a bank reads its SRAMs in under half the cycles. The walker's
SRAMs take their own enables. A bank's SRAMs take a superset that meets the gate's earlier setup, and the bank's
assertion `sram_access_clocked` stops any simulation in which an access finds its gate closed. Function,
throughput, latency, the timing targets, the outline and the grid are those of release 1.1. The testbench is the
one of release 1.1, unchanged.

Both levels were laid out again from the new RTL (L16 and T42). The top's ECO now buffers input-port endpoints
that its timer reads within 10 ps of hold, because sign-off read four of them short on T41 (sign-off run 37), and
the top's A1 ECO takes its four gates from the spare group beside the fenced flag. A clean checkout of
1cc04b7 ran `make signoff RELEASE=1`, which rebuilt both levels and both steppings from RTL and judged each with
the sign-off command's release bars (sign-off runs 41 to 44, `runs/README.rst`, with their verdict lines in
`runs/release_1.2.txt`). It took 195 minutes, and its final DEFs are byte for byte those of L16, T42 and their
A1 ECOs. The own checks, the bump currents, the spare-cell distance check and the GDS XOR passed at both levels,
and `make handoff` rebuilt the views. A first clean clone of 12062ec, with the same design and flow, was stopped
by the machine's restart after its A0 runs had passed.

| level, stepping | layout | release sign-off | verdict |
|---|---|---|---|
| slice A0 | L16 | run 41 | **SIGNOFF PASS**, 28 checks |
| top A0 | T42 with L16 | run 42 | **SIGNOFF PASS**, 29 checks |
| slice A1 | 8-gate ECO of L16 | run 43 | **SIGNOFF PASS**, 29 checks |
| top A1 | 4-gate ECO of T42 with the A1 slice | run 44 | **SIGNOFF PASS**, 30 checks |

Release 1.1 is commit 532e141 and release 1.0 commit bb18afa; each rebuilds from its own commit, as their release
runs 31 to 34 and 23 to 26 did. In a clean checkout no locked copy of the limits lies beside the project, so the
lock check reads N/A there; `signoff lock` in the working tree compares the project with the locked limits and
passes.

The A0 lane arbiters have the round-robin form with the priority held at lane 0, and the fenced flag of
`STATUS[9]` has its flop held clear (commit 9d7d45e). A1 replaces two next-state modules' gates with spare gates:
8 in the slice and 4 at the top, no spare flop, proved equivalent to the patched RTL, with GDS that differs from
A0 on metal and via layers only.

**RTL freeze** is declared at commit c025f2c. A later RTL change needs its reason from a report, a review or a
failing test, named in its commit message: the invalidation port's change of 149f139, the change to four banks
(4f337ae), the A1-ready arbiter and flag (9d7d45e) and the SRAM clock gates (831ce48, the power goals of
release 1.2) give theirs.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, slice | 709 ps | A0 setup +29.7 ps, hold +6.4 ps; A1 +27.9 ps, +6.4 ps, over every mode and corner | sign-off runs 41 and 43 |
| core clock at SS, top | 709 ps | A0 setup +13.4 ps, hold +3.1 ps; A1 +13.8 ps, +3.9 ps, over every mode and corner | sign-off runs 42 and 44 |
| port skew | within 5% of the period (35.45 ps) of the mean | slice at most 13.3 ps (FF); top 25.0 ps at SS, 18.4 ps at TT, 22.8 ps at FF | sign-off runs 41 and 42 |
| placed timing at SS | WNS at least -35 ps (5% of the period) | slice +19.6 ps, top +10.3 ps | layout runs L16 and T41 |
| outline | slice at most 33,500 um2, die at most 225,000 um2, 2.5:1 | slice 119.23 x 260.28 um (31,034 um2), die 726.68 x 290.52 um (211,114 um2) | sign-off runs 41 and 42 |
| hit latency | at most 8 cycles | 7 (`bench_hit_latency_cycles`) | sign-off runs 41 and 42 |
| slice throughput | at least 1.7 headers a cycle | A0 1.783, A1 1.739 (`bench_slice_throughput`) | sign-off runs 41 and 43 |
| power of sustained traffic, an estimate | slice at most 72 mW, die at most 350 mW | slice 69.62 mW (A1 69.34 mW), die 332.52 mW with the slices' own, at TT; 475 mA, 7.5 mA a bump on average and at most 12.0 mA (release 1.1: 84.39 and 407.14 mW) | sign-off runs 41, 43 and 42, `make bump-currents` |
| static IR drop at the sustained power | 1% slice, 2% top, 3% in all | slice 0.49% (3.4 mV); top 1.26% on VSS (8.8 mV), 1.10% on VDD; 1.74% in all | sign-off runs 41 and 42 |
| slice cells | about 70,000 | 55,394 synthesized, 69,371 routed | sign-off run 41 |
| top cells of its own | about 25,000 | 28,086 synthesized, 36,779 placed, 49,095 after the tree, repair and ECO | sign-off run 42, layout run T42 |
| utilization in the slice | 62% within 2 points (routed) | 63.07% | own check, layout run L16 |
| channels between slices | at most 12 um | 11.66 um (floorplan of release 1.1) | own check, layout run T42 |
| SLVT share | at most 28% of the cells | slice 16.3%, top 15.4% | own check, runs L16 and T42 |
| spare cells | about 1.5%, every flop within 25 um | slice 1.46%, 20.2 um; top 1.65%, 19.8 um | own check, runs L16 and T42 |
| A1 change | at most 30 gates a change from spares, metal only | slice 8 gates, top 4, no flop | ECOs of L16 and T42 |
| scan | full scan, chains in one domain | 8 slice chains of 1,645 to 1,646 flops; top chains 0 to 7 of 7,996 to 8,001 flops through the slices and the top's clk flops, chain 8 of 88 reg_clk flops; every bit flushed | own check, L16 and T42 |
| four-state reset | no control output unknown after reset | none at either level | own check |
| flat timing | setup and hold across the slice boundaries | met at SS and FF in both modes | own check, T42 with L16 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off runs 41 and 42 |
| mutants | 26 of 30, 14 of 20 in control | slice 29 of 30 and 18 of 20, top 30 of 30 and 19 of 20 (drawn from the new RTL) | sign-off runs 41 and 42 |

Open in this release, none of them a sign-off item:
- Mutants without a catching test, each argued to change no output: slice 0 (an extra cycle of `fence_done` that
  no output of the top shows), 98 (a cycle of a stale engine wait flag that nothing reads) and 105 (the lookup's
  scan-running flag stuck at 1, which changes `fence_done` in no cycle), and the top's 100 (the reset value of a
  bank's pseudo-LRU tree, every bit of which a fill writes before the tree is read). The bench is locked for this
  release, so none got a test.
- Mutant 13, the clock of the fill gate of miss-queue entry 2 stuck, is drawn again from the new RTL and caught
  at both steppings in the bench run of `hit_basic`, `fence_fill_race` and `cov_fill_entries` (sign-off runs 41
  and 43). In release 1.1 `cov_fill_entries` caught it only because the stuck entry's power-up value covers one
  of its two probe pages; that weakness of the test stands, and which of the three tests catches it now was not
  probed.
- A bank's SRAM gates open on the slot's valid, also for a header that needs no check, so they open in 50.9% of
  the cycles where the SRAMs are accessed in 46.4% (sign-off run 36); an exact enable would have been about 14 ps
  short of the gate's setup.
- Power and IR drop are estimates: every SRAM counts with its model's clock-pin energy and the specification's
  figure on top, and glitch power is left out.
- The top's port skew at SS is 25.0 ps against 14.3 ps in release 1.1, within the 35.45 ps limit, and the top's
  setup margin at its input ports fell to +13.4 ps for the hold buffers of its ECO.
- The bench's twelve runs take 45 to 59 s in all (sign-off runs 41 to 44), which the sign-off command notes as
  slow for gate-level simulation and mutants (no bar).

CI on a clean clone of 1cc04b7, the release commit, with an empty HOME passed 23 steps, 0 failed, in 2,579 s;
its final DEFs equal L16 and T42 byte for byte, and its mutant figures are those above. The commits after it
change records and documents only. `runs/README.rst` holds the records of every run named here.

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
against the patched RTL and runs the spare-cell distance check and the GDS XOR of A0 and A1. `make signoff RELEASE=1`
runs the same with the sign-off command's release bars, under which an item on the pending list fails and each
run's figures are compared with `runs/signoff.csv`, which only a run without them writes. `make handoff` writes the hand-off views of both steppings from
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
