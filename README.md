# Cyllene-P2PC

Cyllene-P2PC is the peer-to-peer permission checker of a GPU-fabric PCIe 6.0 switch with eight GPU-facing
ports, in ASAP7 at 1.41 GHz (709 ps). Every translated request header gets a verdict: direct to a peer port
when a cached range of its requester covers it with the right permit, else upstream. The top level
`cyllene_p2pc` holds the walker, the invalidation and fence control, the register block and the statistics,
and four copies of the hardened partition `p2pc_slice`, one per pair of ports, each with four banks of
two 64x256 SRAMs, 38 SRAMs in all. The design is described in `doc/plan.rst`, its ports and registers in
`doc/interface.rst`, the review in `doc/design_review.rst`.

![Routed top level](doc/images/cyllene_p2pc_routed.png)

The picture is the top after its ECO (layout run T40, `runs/top_layout.rst`): the four slices on the band of
port buffers along the south edge, the walker column between slices 1 and 2 with the fence control under its
macros, the north strip with the clock trunk, the rst_n tree and the transport stages, and the pins on the south
and west edges. The routed slice of layout run L15 is in `doc/images/p2pc_slice_routed.png`. Chip integration
finds the outline, pins, clocks, budgets, power and the steppings in `doc/integration.rst`.

## Release 1.1

Release 1.1 is commit 532e141. It takes power, and the static IR drop that rests on it, from the workload's
sustained phase instead of the whole run: 2,100 cycles in which every one of the eight lanes is offered a header
each cycle at the specification's mix (requesters spread evenly, about 95% of checked headers hitting), which
contain the throughput window. At that power, 84.4 mW a slice and 407.1 mW for the die, both levels stay within
their IR shares, so the grid is unchanged, and so are the function, placement and timing. A clean checkout of
that commit ran `make signoff RELEASE=1`, which rebuilt both levels and both steppings from RTL and judged each
with the sign-off command's release bars, under which an item on the pending list fails (sign-off runs 31 to 34,
`runs/README.rst`, with their verdict lines in `runs/release_1.1.txt`). Each ended SIGNOFF PASS, and the pending
list is empty. The rebuilt slice and top layouts are byte for byte the ones of layout runs L15 and T40, and `make
handoff` then built the views of both steppings in that checkout.

| level, stepping | layout | release sign-off | verdict |
|---|---|---|---|
| slice A0 | L15 | run 31 | **SIGNOFF PASS**, 28 checks |
| top A0 | T40 with L15 | run 32 | **SIGNOFF PASS**, 29 checks |
| slice A1 | 8-gate ECO of L15 | run 33 | **SIGNOFF PASS**, 29 checks with frozen |
| top A1 | 3-gate ECO of T40 with the A1 slice | run 34 | **SIGNOFF PASS**, 30 checks with frozen |

Beside the power window, release 1.1 adds three directed tests that catch the A1 slice's mutants 13, 15 and 97,
the script clean-ups of the layout flow (each rebuilt to byte-equal layouts), the A1 sign-off configurations
that include the tables they share with A0, and the bump currents of the top's static IR analysis
(`make bump-currents`). The locked limits now hold the specification's SRAM powers.

Release 1.0 is commit bb18afa and rebuilds from its own commit, as its release runs 23 to 26 did; its power and
IR figures are those of the whole workload run (73.3 mW a slice, 357.3 mW for the die, IR 0.37% and 1.32%).

In the clean checkout no locked copy of the limits lies beside the project, so the lock check read N/A in those
runs; `signoff lock` in the working tree compares the project with the locked limits and passes.

The A0 lane arbiters have the round-robin form with the priority held at lane 0, and the fenced flag of
`STATUS[9]` has its flop held clear (commit 9d7d45e, from the review row U1 and the A1 trial that missed setup by
154.5 ps on the grant paths). A1 then replaces two next-state modules' gates with spare gates: 8 in the slice and 3
at the top, no spare flop, proved equivalent to the patched RTL, with GDS that differs from A0 on metal and via
layers only.

The top's port skew, open before release 1.0, passes since layout T40: each top scan chain now ends on a flop of
the ungated clock tree, where two chains had ended on flops behind the read data stage's clock gate, which serves
32 flops over 413 um (the chain's last flop drives its scan output port, so it is a port register).

**RTL freeze** is declared at commit c025f2c. A later RTL change needs its reason from a report, a review or a
failing test, named in its commit message: the invalidation port's change of 149f139, the change to four banks
(4f337ae) and the A1-ready arbiter and flag (9d7d45e) give theirs.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, slice | 709 ps | A0 setup +17.7 ps, hold +8.1 ps; A1 +17.2 ps, +8.1 ps, over every mode and corner | sign-off runs 31 and 33 |
| core clock at SS, top | 709 ps | A0 setup +7.3 ps, hold +3.1 ps; A1 +7.3 ps, +3.1 ps, over every mode and corner | sign-off runs 32 and 34 |
| port skew | within 5% of the period (35.45 ps) of the mean | slice at most 17.2 ps (SS); top 14.3 ps at SS, 9.5 ps at TT, 9.6 ps at FF | sign-off runs 31 and 32 |
| placed timing at SS | WNS at least -35 ps (5% of the period) | slice -42.2 ps (missed at placement; routed +17.7 ps), top +32.3 ps | layout runs L15 and T40 |
| outline | slice at most 33,500 um2, die at most 225,000 um2, 2.5:1 | slice 119.23 x 260.28 um (31,034 um2), die 726.68 x 290.52 um (211,114 um2) | sign-off runs 31 and 32 |
| hit latency | at most 8 cycles | 7 (`bench_hit_latency_cycles`) | sign-off runs 31 and 32 |
| slice throughput | at least 1.7 headers a cycle | A0 1.783, A1 1.739 (`bench_slice_throughput`) | sign-off runs 31 and 33 |
| slice cells | about 70,000 | 55,581 synthesized, 70,244 routed | sign-off run 31 |
| top cells of its own | about 25,000 | 27,999 synthesized, 36,269 placed, 48,513 after the tree, repair and ECO | sign-off run 32, layout run T40 |
| utilization in the slice | 62% within 2 points (routed) | 62.69% | own check, layout run L15 |
| channels between slices | at most 12 um | 11.66 um | own check, layout run T40 |
| SLVT share | at most 28% of the cells | slice 15.5%, top 15.0% | own check, runs L15 and T40 |
| spare cells | about 1.5%, every flop within 25 um | slice 1.41%, 18.9 um; top 1.63%, 20.0 um; the same on both A1 databases | own check, runs L15 and T40 |
| A1 change | at most 30 gates a change from spares, metal only | slice 8 gates, top 3, no flop; GDS XOR passes at both levels | ECOs of L15 and T40 |
| static IR drop at the sustained power | 1% slice, 2% top, 3% in all | slice 0.39% (2.8 mV); top 1.52% on VSS (10.6 mV), 1.34% on VDD; 1.91% in all (release 1.0, whole run: 0.37%, 1.32%, 1.69%) | sign-off runs 31 and 32 |
| power of sustained traffic, an estimate (first cut 53 mW a slice) | | slice 84.4 mW, top 407.1 mW with the slices' own, at TT; 582 mA, 9.2 mA a bump on average and at most 14.5 mA (release 1.0, whole run: 73.3 and 357.3 mW) | sign-off runs 31 and 32, `make bump-currents` |
| scan | full scan, chains in one domain | 8 slice chains of 1,647 to 1,648 flops; top chains 0 to 7 of 8,005 to 8,010 flops through the slices and the top's clk flops, chain 8 of 88 reg_clk flops; every bit flushed | own check, L15 and T40 |
| four-state reset | no control output unknown after reset | none at either level | own check |
| flat timing | setup and hold across the slice boundaries | met at SS and FF in both modes | own check, T40 with L15 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off runs 31 and 32 |
| mutants | 26 of 30, 14 of 20 in control | A0: slice 29 of 30 and 18 of 20, top 30 of 30 and 19 of 20; A1: slice 29 of 30 and 18 of 20, top 30 of 30 and 19 of 20 (the A1 slice draws its own mutants from the patched RTL) | sign-off runs 31 to 34 |

Open in this release, none of them a sign-off item:
- The slice's placed WNS is -42.2 ps against the -35 ps aim (layout run L15); the routed slice meets with +17.7 ps.
- Mutants without a catching test, each argued to change no output: slice 0 (an extra cycle of `fence_done` that
  no output of the top shows), 98 (a cycle of a stale engine wait flag that nothing reads) and 105 (the lookup's
  scan-running flag stuck at 1, which changes `fence_done` in no cycle; a scratch proof of a hand copy agreed, not
  part of the project), and the top's 99 (shown equivalent). Both levels and both steppings pass their bars.
- The A1 slice's mutant 13 (the fill gate of miss-queue entry 2 stuck) is caught only because the stuck entry's
  power-up value covers one of the test's two probe pages; a power-up value that covers neither would go unseen.
- Power and IR drop are estimates: every SRAM counts with its model's clock-pin energy and the specification's
  figure on top, and glitch power is left out.
- After the release, commit 6e7e908 made two tests call the bench's existing wait and table tasks; the release runs
  judged the bench before it, and `--only bench,mutants` runs of the slice at A0 and A1 gave the same figures.
- The bench's twelve runs take about 55 s in all, which the sign-off command notes as slow for gate-level
  simulation and mutants (no bar).

CI on commit 9670010 (a clean clone with an empty HOME) passed 23 steps in 2,112 s and rebuilt both final layouts
byte for byte equal to L15 and T40; the commits after it add the A1 mutant tests, which the release runs 31 to 34
ran, and records. `runs/README.rst` holds the records of every run named here.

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
