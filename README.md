# Cyllene-P2PC

Cyllene-P2PC is the peer-to-peer permission checker of a GPU-fabric PCIe 6.0 switch with eight GPU-facing
ports, in ASAP7 at 1.41 GHz (709 ps). Every translated request header gets a verdict: direct to a peer port
when a cached range of its requester covers it with the right permit, else upstream. The top level
`cyllene_p2pc` holds the walker, the invalidation and fence control, the register block and the statistics,
and four copies of the hardened partition `p2pc_slice`, one per pair of ports, each with four banks of
two 64x256 SRAMs, 38 SRAMs in all. The design is described in `doc/plan.rst`, its ports and registers in
`doc/interface.rst`, the review in `doc/design_review.rst`.

![Routed top level](doc/images/cyllene_p2pc_routed.png)

The picture is the top after its ECO (layout run T43, `runs/top_layout.rst`): the four slices on the band of
port buffers along the south edge, the walker column between slices 1 and 2 with the fence control under its
macros, the north strip with the clock trunk, the rst_n tree and the transport stages, and the pins on the south
and west edges. The routed slice of layout run L17 is in `doc/images/p2pc_slice_routed.png`. Chip integration
finds the outline, pins, clocks, budgets, power and the steppings in `doc/integration.rst`.

## Release 1.3

Release 1.3 is commit dd252f5. It mends three defects of release 1.2 (the design review, rows W1 to W3) and adds a
testbench run for each, which fails on release 1.2's RTL and passes on the mended one. The interface document, the
design plan and the message model state the mended behaviour.

| defect of release 1.2 | rule (Cyllene-P2PC interface) | mend | test |
|---|---|---|---|
| A fence that waits for a verdict held by one port's backpressure stopped the hits of other ports: the walker answered every walk of the fenced requester `FILL_STALE` until the lift, so its misses kept their entries and took a slice's 12 reservations | Performance; Invalidation, fence and drain | the walker answers `FILL_STALE` only to walks that had probed when the fence started; a walk during the fence is answered from the tables that the host changed before the command | `fence_backpressure` |
| `rst_n` alone dropped `hdrN_ready` and `verdictN_valid` between clock edges | Clocks and transfers; Resets | both come straight from their flops, which the reset clears at the edge where it takes effect | `reset_ports` |
| A table command cut by `rst_n` ran again after the release with the reset select and data | Resets, `rst_n` alone | the done of a table write and its owed acknowledge pass `rst_n`, so the write takes effect and is acknowledged once | `reg_reset_command` |

Since walks during a fence now fill, the reference model counts a walked filler as a possible fill whatever its
decision, `fence_fill_race` lets a page stay cached after completion only when its miss walked during the fence
and checks that the fenced requester's miss outside the fence gets the tables' verdict while the fence stands,
`cov_first_place` holds its 11 reservations with chains of misses, and `cov_stale_entries` puts a stale walk
answer on each of slice 0's miss-queue entries. Both Murphi models run again with the walker's new answer
(`make model`: 7.8 million and 84 thousand states, every counterexample still found).

Both levels were laid out once from the mended RTL (L17 and T43, `runs/slice_layout.rst` and
`runs/top_layout.rst`). The slice's outline, which the floorplan sizes from the synthesized area, is now
119.124 x 260.010 um. The top's ECO pads the data inputs for hold with their maximum delays 20 ps later than the
constraints, because sign-off read ten invalidation inputs of the first ECO 0.4 ps short of setup (run 46).
The record of sign-off figures was renewed on L17 and T43 (runs 45 and 47 to 50).

A clean checkout of dd252f5 ran `make -j2 signoff RELEASE=1` with an empty HOME. It rebuilt both levels from RTL,
byte for byte the DEFs of L17 and T43, and passed the slice's and the top's A0 sign-off with the release bars, then
the own checks and the bump currents (runs 55 and 56). Under `-j2` the make of the slice's A1 branch ran its GDS
goal before its ECO, so that branch stopped; the A1 commands of the make rule were then run by hand in the same
clone, each level's ECO, GDS and sign-off with the release bars, the spare-cell distance check and the GDS XOR
(runs 57 and 58). The slice's A1 passed. The top's A1 run 58 was started before the slice's A1 run had ended, so it
found no judged A1 slice: it passed 28 checks and failed levels and the record of power, with the slices counted at
no power (53.90 mW). Run 59, the same command after the slice's A1 had passed, gave SIGNOFF PASS. The make rule's
goals now run in order (15e2dcd). `make handoff` in the clone wrote the views of both levels and steppings. Verdict
lines are in `runs/release_1.3.txt`, the records in `runs/README.rst`.

| level, stepping | layout | release sign-off | verdict |
|---|---|---|---|
| slice A0 | L17 | run 55 | **SIGNOFF PASS**, 28 checks |
| top A0 | T43 with L17 | run 56 | **SIGNOFF PASS**, 29 checks |
| slice A1 | 8-gate ECO of L17 | run 57 | **SIGNOFF PASS**, 29 checks (frozen among them) |
| top A1 | 4-gate ECO of T43 with the A1 slice | run 59 | **SIGNOFF PASS**, 30 checks (frozen and levels among them); run 58 before it failed levels and the record of power on its start before run 57 had ended |

A first release run of 488a2d0 (runs 51 to 54) passed both A0 levels and did not finish its A1 runs within its
session. Release 1.2 is commit 1cc04b7 (SRAM clock gates for the power goals), release 1.1 commit 532e141 and
release 1.0 commit bb18afa; each rebuilds from its own commit, as their release runs 41 to 44, 31 to 34 and 23 to
26 did.

The A0 lane arbiters have the round-robin form with the priority held at lane 0, and the fenced flag of
`STATUS[9]` has its flop held clear (commit 9d7d45e). A1 replaces two next-state modules' gates with spare gates:
8 in the slice and 4 at the top, no spare flop, proved equivalent to the patched RTL, with GDS that differs from
A0 on metal and via layers only. In a clean checkout no locked copy of the limits lies beside the project, so the
lock check reads N/A there; `signoff lock` in the working tree compares the project with the locked limits and
passes.

**RTL freeze** is declared at commit c025f2c. A later RTL change needs its reason from a report, a review or a
failing test, named in its commit message: the invalidation port's change of 149f139, the change to four banks
(4f337ae), the A1-ready arbiter and flag (9d7d45e), the SRAM clock gates (831ce48, the power goals of release
1.2) and the three mends of release 1.3 (be19073, review rows W1 to W3) give theirs.

The own checks and the bump currents ran in the release clone after run 56.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, slice | 709 ps | A0 setup +26.0 ps, hold +7.1 ps over every mode and corner; A1 setup +26.0 ps, hold +6.9 ps | sign-off runs 55 and 57 |
| core clock at SS, top | 709 ps | A0 setup +15.0 ps, hold +4.6 ps over every mode and corner; A1 setup +15.0 ps, hold +4.6 ps | sign-off runs 56 and 59 |
| port skew | within 5% of the period (35.45 ps) of the mean | slice at most 14.0 ps (SS); top 30.2 ps at SS, 20.8 ps at TT, 23.4 ps at FF, the same at A1 | sign-off runs 55, 56 and 59 |
| placed timing at SS | WNS at least -35 ps (5% of the period) | slice +13.3 ps, top +39.6 ps | layout runs L17 and T43 |
| outline | slice at most 33,500 um2, die at most 225,000 um2, 2.5:1 | slice 119.12 x 260.01 um (30,973 um2), die 725.98 x 290.25 um (210,715 um2) | sign-off runs 55 and 56 |
| hit latency | at most 8 cycles | 7 (`bench_hit_latency_cycles`) | sign-off runs 55 and 56 |
| slice throughput | at least 1.7 headers a cycle | A0 1.783, A1 1.739 (`bench_slice_throughput`) | sign-off runs 55 and 57 |
| power of sustained traffic, an estimate | slice at most 72 mW, die at most 350 mW | slice 69.34 mW, A1 69.08 mW; die 331.32 mW with the slices' own, A1 330.20 mW, at TT; 473.3 mA at 0.7 V, 7.51 mA a bump on average, at most 11.28 mA | sign-off runs 55, 56, 57 and 59, `make bump-currents` after run 56 |
| static IR drop at the sustained power | 1% slice, 2% top, 3% in all | slice 0.54% (3.75 mV); top 1.39% on VDD (9.75 mV); 1.93% in all | sign-off runs 55 and 56 |
| slice cells | about 70,000 | 54,229 synthesized, 69,003 routed | sign-off run 55, layout run L17 |
| top cells of its own | about 25,000 | 27,944 synthesized, 49,163 after the tree, repair and ECO | sign-off run 56, layout run T43 |
| utilization in the slice | 62% within 2 points (routed) | 62.95% | own check after run 56 |
| channels between slices | at most 12 um | 11.77 um | own check after run 56 |
| SLVT share | at most 28% of the cells | slice 13.5%, top 15.9% | own check after run 56 |
| spare cells | about 1.5%, every flop within 25 um | slice 1.47%, 19.7 um; top 1.61% in 88 groups, 19.9 um | own check after run 56 |
| A1 change | at most 30 gates a change from spares, metal only | slice 8 gates, top 4, no flop | ECOs of L17 and T43 |
| scan | full scan, chains in one domain | 8 slice chains of 1,645 to 1,646 flops; top chains 0 to 7 of 7,996 to 8,000 flops through the slices and the top's clk flops, chain 8 of 88 reg_clk flops; every bit flushed | own check after run 56 |
| four-state reset | no control output unknown after reset | none at either level | own check after run 56 |
| flat timing | setup and hold across the slice boundaries | met at SS and FF in both modes (setup +12.4 ps at SS in func, hold +8.6 ps at FF in func) | own check after run 56 |
| coverage | 90% of lines and branches | slice 99.8% and 99.7% (the miss queue's fill in the fence's cancel cycle is not reached); top 99.7% and 99.6% (the same branch and the register port's unused default state) | sign-off runs 55 and 56 |
| mutants | 26 of 30, 14 of 20 in control | slice 29 of 30 and 18 of 20 (one set aside by the sign-off command's rule), top 30 of 30 and 19 of 20 | sign-off runs 55 and 56 |

Open in this release, none of them a sign-off item:
- Mutants without a catching test, each argued to change no output: slice 0 (an extra cycle of `fence_done` that
  no output of the top shows), 98 (a cycle of a stale engine wait flag that nothing reads) and 105 (the lookup's
  scan-running flag stuck at 1, which changes `fence_done` in no cycle), and the top's 100 (the reset value of a
  bank's pseudo-LRU tree, every bit of which a fill writes before the tree is read). Slice mutant 101 (a stale
  walk answer lost at entry 8) is caught by `cov_stale_entries` in run 55.
- The miss queue's branch for a granted fill of the fenced requester that arrives with `fence_start` is reached
  by no test (slice coverage 99.8% of lines). A walk that probes after the walker's fence rise answers at least
  five cycles later, after the slice's cancel cycle, so no input reaches it; that was reasoned, not proven, and
  the branch has no coverage exclusion.
- The top-level bench cannot see the walker's stale marks: with the walker's stale answer tied to 0, every fence
  test still passes, because a host that waits for each acknowledge leaves about 19 cycles between a table
  write and the fence, longer than a walk. The top unit testbench (after the release commit) congests the walker
  and fences as soon as a table write is done: `test_marks` (an index row), `test_changed_range` (a range row),
  `test_reset_marks` (`rst_n` with marks pending) and `test_second_fence` each fail on a mutant of the walker.
  Through the fence control a second fence reaches the walker 21 cycles after the first, when the first one's
  marks are used up (10 to 12 cycles), so the walker's rule for a second fence while marks remain is reached only
  by forcing its fence input; in that state it also answers other requesters' walks in flight stale. A held walk
  that read a range row before its change cannot be built: the walker sees the fence at least six cycles after
  the write, and a walk reads its first row group at most six cycles before its answer.
- Other weaknesses of the bench: `reg_reset_command` reads back one word of each row and sets the reference
  model's table flags itself; the two terms that let an acknowledge already on its way pass `rst_n` can be
  removed without any test failing, since the interface allows either outcome for such an access; the 200-cycle
  bound of `fence_backpressure` fits its own set-up only; `cov_first_place` and `cov_stale_entries` rest on the
  timing of the miss path and the fence pipeline and would pass without reaching their state if it moved by
  three or four cycles. `cov_reservations` had lost its set-up with the walker's mend (its ten misses drained in
  about 80 cycles); after the release commit it holds them again and checks that it does.
- A table write that was done before `rst_n` took effect, and whose acknowledge was not yet on its way, is
  acknowledged after the release without running again (the interface, Resets), so the host then finds the new
  row rather than a write against the reset state. This is a third outcome beside the two that the Resets rule
  named before the mend.
- A bank's SRAM gates open on the slot's valid, also for a header that needs no check (50.9% of the cycles
  against 46.4% accessed, sign-off run 36 of release 1.2); an exact enable would be about 14 ps short of the
  gate's setup.
- Power and IR drop are estimates: every SRAM counts with its model's clock-pin energy and the specification's
  figure on top, and glitch power is left out.
- The top's port skew at SS is 30.2 ps (25.0 ps in release 1.2), within the 35.45 ps limit.
- The bench's runs take 123 and 135 s in all (sign-off runs 55 and 56), which the sign-off command notes as slow
  for gate-level simulation and mutants (no bar).
- The A1 runs 57 to 59 were started by hand with the make rule's commands, because the `-j2` make stopped its A1
  branch on the ordering fault that 15e2dcd mends. Run 58, started while run 57 was still going, failed levels
  and the record of power on that order alone. After the release, a clean clone of 7ff4b10 signed off all four
  again with the release bars at 14 cores, one run at a time and with the same figures (runs 60 to 63, 36 to 42
  minutes each): the slice's A0 by the sign-off command, the other three by the make rule's recipes. `make
  signoff` has not run whole from a clean checkout since it runs its sign-offs in order.
- Make takes the RTL file list when it starts, so a file added during a run is taken at the next. Started by hand
  with an environment without `FLOW_HOME`, the A1 GDS step reads the kit's cells from a wrong path, since a list
  of them is expanded before the make files set it.

After the release commit, the unit testbenches follow the mended walker and run in CI (`make unit`), the
interface's row for an invalidation that meets a walk states the mended rule, `cov_reservations` holds its
reservations again, and synthesis and the A1 steps follow content stamps of their inputs as the layout steps do;
none of these was part of the release's runs. CI on a clean clone of 3e88cce, which holds all of them but the
one-at-a-time sign-off rule, passed its 24 steps in 3,084 s with the final DEFs byte for byte those of L17 and T43
and the mutant and coverage figures of runs 55 and 56. `runs/README.rst` holds the records of every run named here.

## Building and testing

The test command, which CI runs, is `make ci`. It runs three lanes side by side. The function lane runs the unit
testbenches of the lookup, the slice's front end and the top's own logic (`make unit`), then the sign-off command's
bench, mutant and coverage checks at both levels. The layout lane builds both levels from RTL through the clock
trees, detailed routing, the top's ECO and GDS at full size, runs the early sign-off on the top's placed DEF, the
floorplan and scan check, the project's own checks (`make own-checks`, each shown failing on its bad case by `make
own-checks-fails`, and the GDS XOR of two steppings by `make check-gds-xor-fails`), the equivalence of each routed
netlist with its RTL, and the sign-off command's constraint, macro, supply, routing and slack checks on the routed
top. The third lane starts once the slice is built and runs the slice's early and layout checks while the top is
built. A failure that `signoff/pending` lists passes; any other fails the run. `make signoff` rebuilds both levels
to GDS and runs the whole sign-off of each, one run at a time at 14 cores whatever make's `-j`, the slice first,
then the own checks; then it makes each level's A1 ECO on that database, signs it off against the patched RTL and
runs the spare-cell distance check and the GDS XOR of A0 and A1. `make signoff RELEASE=1` runs the same with the
sign-off command's release bars, under which an item on the pending list fails and each run's figures are compared
with `runs/signoff.csv`, which only a run without them writes. `make handoff` writes the hand-off views of both
steppings from their final databases (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of each mode, pin
order, spare map) and fails for a stepping that is not built. `make model` runs the two Murphi models (outside CI).

The project's own checks cover what the sign-off command does not measure: utilization and channels, SLVT share,
spare cells, a scan flush of every chain on each level's routed netlist, a four-state reset check of the RTL, and
flat timing of the top with the four slices' netlists and parasitics at SS and FF in both modes. No constraint
limits slew on clock paths, so no clock-pin slew script is needed.

The project needs the machine's `signoff` command (its sign-off), and the team's synthesis, layout,
simulation and equivalence tools with OpenROAD, KLayout and the ASAP7 platform of OpenROAD-flow-scripts;
`tools/` holds all that names those tools, with their versions and steps in `tools/README.rst`. Make `build/` a
link to a folder under /var/cache before building.
