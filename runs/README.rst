Runs
====

Each row is a run that decided something. Figures are at SS in ``func`` with scan flops, clock gates,
5% derates and 21 ps uncertainty: placement figures with ideal clocks and placement-estimated wires,
routed figures with propagated clocks and extracted wires, and hold at the worse of SS and FF where the
flow times both. The records of each level's layout runs are in ``slice_layout.rst`` and
``top_layout.rst``, those of the top's RTL timing runs in ``top_timing.rst``. ``signoff.csv`` holds the
figures of the last whole sign-off run of each level, written by the sign-off command's ``--record``.

.. list-table::
   :header-rows: 1

   * - run
     - level, commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - cells
     - cell area (um2)
   * - 1
     - slice, 4244792 (BANKS = 4)
     - placed
     - -77
     - -4.72
     - -10
     - 62,920 (55,196 synthesized)
     - 9,872
   * - 2
     - top, 4244792 (BANKS = 4)
     - placed
     - -147
     - -3.75
     - -10
     - 34,009 (26,918 synthesized)
     - 6,065
   * - 3
     - slice, c829424 (BANKS = 5)
     - placed
     - +15
     - 0.00
     - -9
     - 72,912 (65,159 synthesized)
     - 11,378
   * - 4
     - top, c829424 (BANKS = 5)
     - placed
     - -163
     - -5.04
     - -8
     - 34,015
     - 6,067
   * - 5 (T6 in top_timing.rst)
     - top, c025f2c, RTL frozen
     - placed
     - -319
     - -3.32
     -
     - about 37,000
     -
   * - 6 (L8 in slice_layout.rst)
     - slice, 2a4565e
     - routed, GDS, views; overflow 0, router DRC 0
     - +7
     - 0.00
     - +9 (FF)
     - 82,401
     - 12,217
   * - 7 (T10 in top_layout.rst)
     - top, 624f186
     - routed, GDS; overflow 0, router DRC 0
     - -273
     - -42.1
     - -99
     - 41,833 after the tree
     - 7,294 after the tree
   * - 7a (T11)
     - top, 528d668, from committed files
     - routed, GDS; overflow 0, router DRC 0
     - -478
     - -61.2
     - -78
     - 42,672 after the tree
     - 7,356 after the tree
   * - 8 (S1)
     - slice, layout L7, 85ed593 RTL
     - whole sign-off
     - +29
     -
     - +5
     - 81,019
     - 12,091
   * - 9 (S2)
     - slice, layout L8, 2a4565e
     - whole sign-off
     - +15.9
     -
     - +6.4
     - 82,401
     - 12,217
   * - 10 (S3)
     - top, run 7a, 528d668
     - whole sign-off
     - -490
     -
     - -127 (FF)
     - 42,672 after the tree
     - 9,704
   * - 11 (S4)
     - slice, layout L9, 84c9522
     - whole sign-off, SIGNOFF PASS
     - +35.1
     -
     - +8.9 (FF)
     - 81,562
     - 12,275
   * - 12 (S5)
     - top, layout T17 and its ECO, bb17f76 (configuration of 2c77c53)
     - whole sign-off
     - -22
     -
     - -42 (FF)
     - 62,868
     - 8,907
   * - 13
     - slice, ``BANKS`` = 4, layout L10, 98fadf3
     - whole sign-off, mutants 25 of 30
     - +15.2
     -
     - +7.4
     - 68,770
     - 10,515
   * - 14
     - slice, layout L14, 68733ab
     - whole sign-off, SIGNOFF PASS
     - +26.8
     -
     - +7.0
     - 70,623
     - 10,703
   * - 15
     - top, layout T32 and its ECO, 64760c7
     - whole sign-off, 26 checks pass, clocks fails
     - +6.5
     -
     - +0.4
     - 64,447
     - 9,348
   * - 16
     - slice, layout L15 (A1-ready arbiter), 9d7d45e
     - whole sign-off, SIGNOFF PASS
     - +17.7
     -
     - +8.1
     - 70,244
     - 10,608
   * - 17
     - slice A1, ECO of L15, 9d7d45e
     - whole sign-off, SIGNOFF PASS
     - +17.2
     -
     - +8.1
     - 70,244
     - 10,608
   * - 18
     - top, layout T38, d1b740e
     - whole sign-off stopped after slack (hold -4.2 ps on reg_wdata)
     -
     -
     - -4.2
     - 49,557
     -
   * - 19
     - top, layout T39 and its ECO, 733e5eb
     - whole sign-off, SIGNOFF OPEN (clocks)
     - +29.6
     -
     - +0.6
     - 49,558
     - 7,811
   * - 20
     - top A1, ECO of T39, 733e5eb
     - whole sign-off, 29 checks pass, clocks fails
     - +29.6
     -
     - +0.6
     - 49,558
     - 7,811
   * - 21
     - top, layout T40, e8fb452
     - slack, clocks and electrical, all pass
     - +7.3
     -
     - +3.1
     - 48,513
     - 7,754
   * - 22
     - top A0 and A1, T40, e8fb452
     - placement, routing, power, slack, constrained, exceptions, recorded
     - +7.3
     -
     - +3.1
     - 48,513
     - 7,754
   * - 23
     - slice, L15 rebuilt, bb18afa (release)
     - whole sign-off with the release bars, SIGNOFF PASS
     - +17.7
     -
     - +8.1
     - 70,244
     - 10,608
   * - 24
     - top, T40 rebuilt, bb18afa (release)
     - whole sign-off with the release bars, SIGNOFF PASS
     - +7.3
     -
     - +3.1
     - 48,513
     - 7,754
   * - 25
     - slice A1, ECO of L15, bb18afa (release)
     - whole sign-off with the release bars, SIGNOFF PASS
     - +17.2
     -
     - +8.1
     - 70,244
     - 10,608
   * - 26
     - top A1, ECO of T40, bb18afa (release)
     - whole sign-off with the release bars, SIGNOFF PASS
     - +7.3
     -
     - +3.1
     - 48,513
     - 7,754
   * - 27
     - slice, L15, 93b11f3 (sustained power window)
     - whole sign-off, recorded, SIGNOFF PASS
     - +17.7
     -
     - +8.1
     - 70,244
     - 10,608
   * - 28
     - top, T40 with run 27's slice, 6624598
     - bench, power and IR, recorded
     -
     -
     -
     - 48,513
     - 7,754
   * - 29
     - slice A1, ECO of L15, 6624598
     - whole sign-off, recorded, SIGNOFF PASS
     - +17.2
     -
     - +8.1
     - 70,244
     - 10,608
   * - 30
     - top A1, ECO of T40 with run 29's slice, 6624598
     - bench, power and IR, recorded
     -
     -
     -
     - 48,513
     - 7,754
   * - 31
     - slice, L15 rebuilt, 532e141 (release 1.1)
     - whole sign-off with the release bars, SIGNOFF PASS
     - +17.7
     -
     - +8.1
     - 70,244
     - 10,608
   * - 32
     - top, T40 rebuilt, 532e141 (release 1.1)
     - whole sign-off with the release bars, SIGNOFF PASS
     - +7.3
     -
     - +3.1
     - 48,513
     - 7,754
   * - 33
     - slice A1, ECO of L15, 532e141 (release 1.1)
     - whole sign-off with the release bars, SIGNOFF PASS
     - +17.2
     -
     - +8.1
     - 70,244
     - 10,608
   * - 34
     - top A1, ECO of T40, 532e141 (release 1.1)
     - whole sign-off with the release bars, SIGNOFF PASS
     - +7.3
     -
     - +3.1
     - 48,513
     - 7,754

Run 1 and 3: choice of BANKS
----------------------------

The specification asks for about 70,000 cells a slice. At four banks the slice synthesized to 55,196 cells
and placed at 62,920; at five it synthesized to 65,159 and placed at 72,912, so five banks is nearest and
the design now has ten 64x256 SRAMs a slice (46 in all, where the first-cut figure of 38 assumed four
banks). The bank hash was changed to an eight-bit fold, because a four-bit fold modulo 5 sent a quarter
of the requesters to bank 0. The taller slice (131.8 x 287.3 um) also removed run 1's worst paths, the
event strobes that cross the slice to its north pins, and placed with positive slack.

Run 2 and 4: top misses
-----------------------

The worst top paths are RTL structure, not placement: the walker's range compare (a chain of about
fifteen gates between ``compare_op`` and ``select_covers``, -147 ps), the register read multiplexer across
the die (-127 ps), and the fence control's one-cycle trip to the far slices (-148 ps) while it stays beside
the invalidation pins (placed centrally, those inputs missed by 200 to 270 ps). Holding the transport
stages in the north strip took the top from -225 to -147 ps. The fixes that follow are a register stage at
the invalidation pins or a second transport stage for the far slices, and a pipelined read multiplexer and
range compare. Not done yet, so the -35 ps bar at placement is unmet at the top.

Runs 5 to 7: the top after the RTL changes
------------------------------------------

The RTL changes of run 5 (split range compare, registered read path, invalidation port in the east, a second
transport stage to the far slices) took the paths of run 4 off the worst list, but the placer then drew the
registers of each long chain together at one end, so the whole distance fell on one hop (``top_timing.rst``).
The routed top of run 7 has its own clock trunk (skew 82 ps over all leaves, branch means within 56 ps) and
routes clean, but misses setup by 273 ps on 300 to 600 um wires between the transport stages, the slices, the
register block and the invalidation port. These need placement regions for the register chains or more RTL
stages; the RTL is frozen, so the next change needs the reason of this run.

Run 7a: SRAM clocks at the top, and the layout CI repeats
---------------------------------------------------------

A whole sign-off run of run 7 found four of the six walker SRAMs clocked behind clock gates: equivalence named
their clock pins, and every gate-level run of the routed top failed, since a walk then read no range. The top's
clock step had hung each SRAM on the leaf of its nearest flop, gated or not, as the slice's step once did. It now
takes only leaves of the ungated tree, and the routed netlist is proved equal to the RTL. Run 7 also came from a
development folder whose scripts were later changed, so run 7a rebuilt the top from the committed files at four
threads, as CI does. It routes clean, but its clock skew over all leaves is 209 ps (walker region 160 ps, against
44 ps in run 7), and setup misses by 478 ps. The SRAM clock buffers on the walker's leaves are the first suspect;
this was not analysed further. Two earlier whole runs of the top were lost, one stopped by hand once the SRAM
fault was found and one ended by the kernel's out-of-memory killer while other sign-off runs shared the machine.

Runs 8 and 9: whole sign-off of the slice
-----------------------------------------

Run 8 took the routed slice of layout run L7. It passed 24 checks and failed placement (52 fence registers
past the edge of their placement band), electrical (three ports meeting logic with no buffer) and mutants.
Layout run L8 mended the first two, and run 9 on it passed 26 checks, among them slack (setup +15.9 ps, hold
+6.4 ps over both modes and every corner), clocks, DRC, LVS, IR drop, power (90.5 mW on the workload), bench,
coverage and gatesim. It failed only mutants: 23 of 30 over all modules (bar 26), while the control-logic bar
passed. Its figures stand in ``signoff.csv``.

Run 10: whole sign-off of the top
---------------------------------

Run 10 took the routed top of run 7a with the slice of run 9 as its hardened block. It passed 22 checks, among
them equivalence and the RTL match (once the SRAM clocks were mended), gatesim, bench, coverage, mutants,
crossings, routing, LVS, constraints and exceptions. It failed slack (setup -490 ps at SS, hold -127 ps at FF),
clocks (port registers up to 164 ps from the mean arrival, 28 clock pins over 60 ps of slew at TT), electrical
(1,385 south pins with no port buffer, 332 scan-enable pins over the slew limit), DRC (928 M4 spacing markers in
the sampled windows, not yet traced), and levels, because the slice's own run did not say PASS. Power and IR
stopped on a configuration error (a macro power named for the slices' SRAMs, which the top does not place); the
configuration was mended and the two checks were run again on their own: power passes (427 mW on the
workload, each slice counted with its own run's 90.5 mW), and IR fails with 3.97% of drop on VSS at the clock
buffers of the east column, beyond the bump array's last column (limit 2%). Every miss stands in
``signoff/pending``.

Bench
-----

``signoff run --only lock,design,bench`` on fe17974 and later passes every run at both levels (twelve runs,
34.6 s together at the top). Figures: ``bench_hit_latency_cycles`` 7, ``bench_slice_throughput`` 1.812.
The directed bench of seven runs brings coverage to 100% of lines and branches at both levels, with four
exclusions that state why no input reaches them.

Mutants
-------

The mutant check of the slice on 4acd592 (``--only mutants``, 879 s at four cores) catches 27 of 30 over all
modules and 15 of 20 in control logic, both above their bars, after directed cases that fill every set of every
bank, fence all pages and probe each set, cross a cached range's last page with a carry through eleven groups,
time the fences' kill scans with the banks idle, and reset the core with ``test_mode`` set. The top's check passed
in sign-off run 10. Survivors left at the slice, and why:

- 0 (``fence_done`` held a cycle after ``fence_lift``): the fence control reads ``fence_done`` only in its wait
  state, at least 12 cycles after a ``fence_start``, so no top-level test can see the extra cycle.
- 108 (``scan_running`` stuck at 1): ``scan_done`` is read only together with ``fence_active`` and
  ``scan_started``, so this is taken as equivalent at the slice's ports; the proof was not decided.
- 22 (a pseudo-LRU update of one set): it shows only if that set's fill update is the last before the next fill
  chooses its victim; no test aims at it yet.
- 91, 97, 100 (fill cancel at ``fence_start``): they need a fill of the fenced requester in one exact engine state
  at ``fence_start`` in a loaded bank, which the directed fence-cancel run aims at but does not reach.

The slice has not been signed off whole with these tests, so sign-off run 9's figure (23 of 30) still stands
there.

Run 11: the slice signed off
----------------------------

Run 11 took the slice of layout L9 (``slice_layout.rst``), whose outline comes from a 13% growth allowance and
whose placement repair pays more area for speed. Every check passed: slack (setup +35.1 ps, hold +8.9 ps over both
modes and every corner), clocks, electrical, DRC, LVS, IR drop (0.44%), power (90.6 mW), equivalence, the RTL match,
bench, gate-level simulation, coverage (100% of lines and branches) and mutants (28 of 30, 16 of 20 in control). Its
figures stand in ``signoff.csv``.

Run 12: the top with the slice signed off
-----------------------------------------

Run 12 took the top of layout run T17 after its ECO (``top_layout.rst``), with run 11's slice. It passed 23 checks,
among them clocks, electrical, power (427 mW), equivalence, the RTL match, gate-level simulation, bench, coverage,
mutants (27 of 30, 18 of 20 in control), LVS, routing and levels. It failed slack (setup -22 ps at SS on the fence
control's sum paths, hold -42 ps at FF on 725 endpoints at the slices' inputs), IR (3.69% against 2%) and DRC (910
M4 spacing markers in 506 sampled windows of 2,528, the first in the walker column's middle channel, not yet
traced). The electrical, clocks and levels checks failed only because their pending rows no longer matched a
failure; the rows are gone. The run still read the feed points of the 17-column bump array, because the
configuration's copy of the generated list had not been brought to 19 columns; IR run alone on the corrected list
gives 2.77% on VDD at slice 0, where the top's M7 feeds the slice's M6 pins. The first attempt at this run, on the
routed database without the ECO, was stopped by hand after 18 minutes, once the ECO was taken into the flow.

Run 13: four banks
------------------

Run 13 took the first slice at ``BANKS`` = 4 (layout L10). It passed 27 checks, with setup +15.2 ps, hold +7.4 ps,
IR 0.44%, 73.6 mW on the workload at TT and 1.783 headers a cycle, and failed mutants: 25 of 30 caught, against
26. The survivors (0, 12, 22, 28 and 29) got the directed runs cov_victims and cov_reservations and a tighter
completion bound in cov_fence_edges, which catch all but mutant 0, whose extra cycle of fence_done no output of
the top can show.

Run 14: the four-bank slice signed off
--------------------------------------

Run 14 took layout L14 (``slice_layout.rst``): south ports repaired 70 ps past their budgets, the lane arbiter kept
as a module for stepping A1, setup repair 20 ps past the target on global routes and wires cut at 100 um at
placement. SIGNOFF PASS with 28 checks in 30 minutes at -j 6: setup +26.8 ps and hold +7.0 ps over both modes and
every corner, IR 0.45%, 73.6 mW, die 30,987 um2 against the 33,500 um2 goal, coverage 100% of lines and
branches, mutants 29 of 30 and 16 of 20 in control (73.3% of the first draw by the design's own bench alone, which
binds at a release). Its figures stand in ``signoff.csv``. The three directed runs for the top's survivors came
after it; CI runs the bench, mutants and coverage with them.

Run 15: the top at four banks
-----------------------------

Run 15 took the top of layout run T32 after its ECO, with run 14's slice, in 44 minutes at -j 8. It passed 26
checks: slack (setup +6.5 ps, hold +0.4 ps over both modes and every corner), electrical, equivalence, the RTL
match, gate-level simulation, bench, coverage (100% of lines and branches), mutants (27 of 30, 18 of 20 in
control), LVS, routing, macros, grid, levels and the outline goals (die 210,715 um2). IR drop was 1.15% on VDD
and 1.32% on VSS against 2%, and DRC found 365,320 markers in the 438 sampled windows, all in the 16 rules that
stock blocks break too (none of M4.S.2, which the SRAMs drawn from their LEF had made in run 12); both were marked
failed only because their pending rows, taken out while the run went on, were still read. Power is 358.3 mW on
the workload with the slices' own. It failed clocks::

  fail port_skew/func/TT/clk: 0.036947 ns (at most 0.03545), u_transport.g_slice[0].g_stage[1].u_fill.q[0]/CLK
  fail port_skew/func/FF/clk: 0.041032 ns (at most 0.03545), 1 of 108 port registers over

The register is one of the 134 behind the clock gate of slice 0's middle fill stage, all about 30 ps after the
mean at SS. A trial ECO step that moves a late port register's clock pin, or its gate's, to a nearby net of the
tree closer to the mean found no earlier net within 60 um of that gate, and was not kept. The row stands in
``signoff/pending``. The three directed runs for the top's surviving mutants (cov_first_place, cov_fill_wait,
cov_fence_groups) came after this run.

Run 16: the slice with the A1-ready arbiter
-------------------------------------------

Run 16 took layout L15 (``slice_layout.rst``), whose lane arbiters have the round-robin form with the priority
held at lane 0, in 45 minutes at -j 5 beside the top's layout runs. SIGNOFF PASS with 28 checks: setup +17.7 ps
and hold +8.1 ps over both modes and every corner, IR and DRC as before, 73.3 mW, die 31,034 um2 against the
33,500 um2 goal, coverage 100% of lines and branches. Mutants::

  all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
  control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent, 1 set aside)
  survivor 15 (all): rtl/p2pc_lane_arbiter.sv:45: '!rst && priority_lane' stuck at 1 in
    '!rst && priority_lane && conflict', in the logic of u_crossbar.g_bank[2].u_arbiter.u_priority_next

Survivor 15 lets the priority pass to lane 1 after each conflict, which changes only when lane 1's headers are
accepted; no run yet checks A0's fixed priority under incast. The design's own bench alone caught 70% of both
draws, against the 85% and 70% that bind at a release. Its figures stand in ``signoff.csv``.

Run 17: the slice's stepping A1
-------------------------------

Run 17 took the A1 ECO of layout L15 (8 spare gates, ``slice_layout.rst``) with the A1 configuration, which
freezes L15's routed DEF, in 42 minutes at -j 5. SIGNOFF PASS with 29 checks::

  PASS  frozen       6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  slack setup/func/SS 0.017195 ns, u_lookup.g_bank[2].u_bank.mq_return to u_lookup.g_bank[1].u_bank.u_s0_gate.u_icg/ENA
  mutants all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
  mutants control 75 % (at least 70), 15 of 20 caught

Hold is +8.1 ps, power 73.3 mW and throughput 1.739 headers a cycle with the round-robin arbiters. The design's
own bench alone caught 66.7% of the first draw. Its figures stand in ``signoff.csv`` under p2pc_slice-a1.

Run 19: the top on L15
----------------------

Run 19 took top layout run T39 (``top_layout.rst``: no crosstalk cures, LVT balance buffers, the reg_clk hold
margin in the ECO) with run 16's slice, in 49 minutes at -j 8 with the old benches. SIGNOFF OPEN with 28 checks
passed and clocks open on its pending row::

  slack setup/func/SS 0.029598 ns, retire7_valid to u_slice3/retire1_valid
  slack hold/func/SS 0.012283 ns; hold over every mode and corner +0.6 ps
  ir drop/VDD 1.1651 % (at most 2), drop/VSS 1.3201 % (at most 2)
  mutants all 29 of 30 caught (3 others proved equivalent), control 19 of 20
  power total 357.3 mW on the run test=workload, mode func, corner TT
  OPEN  clocks  14 of 16 items passed
  fail port_skew/func/TT/clk: 0.040325 ns (at most 0.03545), u_reg_block.u_read_data.q[14]$_DFF_P_/CLK
  fail port_skew/func/FF/clk: 0.046954 ns (at most 0.03545), 2 of 108 port registers over

DRC, LVS, equivalence, the RTL match, gate-level simulation, coverage and the goals (die 211,114 um2) passed, and
flat timing, the spares, utilization, SLVT, scan flush and reset checks of the project pass on T37 to T39. The two
late registers belong to the register block's read data stage: one clock gate serves 32 registers that spread
over 413 um from the register block to the register port. The attempts on them are in ``top_layout.rst`` and the
pending row.

Run 20: the top's stepping A1
-----------------------------

Run 20 took the A1 ECO of top layout T39 (3 spare NOR2 for the fenced flag's next state) with the A1 slice's
GDS, against the patched RTL, in 60 minutes at -j 8, with the merged bench at +stepping=a1. 29 checks passed,
among them frozen (no change of placement, base layers or clock tree), equivalence (11,429 of 11,429 registers'
next states), slack (setup +29.6 ps, as A0), IR (1.32%), power (357.3 mW), mutants (29 of 30 and 19 of 20 by
the bench alone) and the GDS check. Clocks failed on the same two read data registers as run 19 (40.3 ps at TT,
47.0 ps at FF), since the ECO leaves the tree as it is. The pending row named only ``cyllene_p2pc`` when the
check reported, which does not cover the A1 configuration, so the verdict is SIGNOFF FAIL; the row now names
both, and a run of the clocks check alone on the same database then reads it open under the row. The top's A1 GDS differs from A0's on metal and via layers only, every flop stays within 19.9 um of a spare
group, and the A1 netlist was also proved equal to the patched RTL by the equivalence checker of ``tools/``.

Runs 21 and 22: port skew on T40
--------------------------------

Run 21 took top layout T40 (``top_layout.rst``: each scan chain ends on a flop of the ungated tree) with the
slack, clocks and electrical checks alone. All three passed, and clocks found nothing under the pending row::

  pass port_skew/func/SS/clk: 0.014305 ns (at most 0.03545), u_reg_block.address[8]$_DFF_P_/CLK at 0.5517, mean 0.566
  pass port_skew/func/TT/clk: 0.0094763 ns (at most 0.03545), u_inv_port.done_id_n[1]$_DFFE_PP_/CLK at 0.4363, mean 0.4458
  pass port_skew/func/FF/clk: 0.0096007 ns (at most 0.03545), u_inv_port.done_id_n[1]$_DFFE_PP_/CLK at 0.3703, mean 0.3799
  pass setup/func/SS: 0.007298 ns (at least 0), retire4_tag[6] to u_slice2/retire0_tag[6]
  pass hold/func/FF: 0.00308 ns (at least 0), u_transport.g_slice[3].down[1][0]$_DFF_P_/QN to ...u_fill.q[12]$_DFF_P_/SI

The pending list's clocks row went out with it. A release run compares its figures with ``signoff.csv`` and
may not write it, and T40's setup slack lies 22 ps from T39's recorded +29.6 ps, more than the 2% of the period
that the record allows. Run 22 therefore renewed the recorded figures of the top's A0 and A1 (T40 and its A1 ECO)
with the placement, routing, power, slack, constrained and exceptions checks and ``--record``; all passed.

Runs 23 to 26: release 1.0
--------------------------

A clean clone of bb18afa ran ``make signoff RELEASE=1`` with an empty HOME: both levels rebuilt from RTL, each
whole sign-off with the release bars, then the own checks, each level's A1 ECO with its sign-off, the spare-cell
distance check and the GDS XOR, in 172 minutes (``release_1.0.txt`` holds the verdict lines). The rebuilt final DEFs of the slice and the top are byte for byte those of L15
and T40 in the working tree. No locked copy of the limits lies beside the clone, so each run's lock check read
N/A; ``signoff lock`` in the working tree passes.

========  ==========  ======================  ======================================================
run       level       verdict                 figures
========  ==========  ======================  ======================================================
23        slice A0    SIGNOFF PASS, 28        setup +17.7 ps, hold +8.1 ps, IR 0.37%, 73.3 mW, mutants
                                              29 of 30 and 16 of 20, 31 minutes at -j 8
24        top A0      SIGNOFF PASS, 29        setup +7.3 ps, hold +3.1 ps, port skew 14.3 ps, IR 1.32%,
                                              357.3 mW, mutants 29 of 30 and 19 of 20
25        slice A1    SIGNOFF PASS, 29        frozen, equivalence with the patched RTL, setup +17.2 ps,
                                              1.739 headers a cycle, mutants 27 of 30 and 15 of 20
26        top A1      SIGNOFF PASS, 30        frozen, equivalence with the patched RTL (11,426 registers),
                                              setup +7.3 ps, hold +3.1 ps, mutants 29 of 30 and 19 of 20
========  ==========  ======================  ======================================================

The own checks after run 24 all passed, as did the spare-cell distance check and the GDS XOR of both levels
after runs 25 and 26. The sign-off command notes that the bench's twelve runs take 46 s in all, over the 40 s past
which it calls gate-level simulation and mutants slow. Its figures match ``signoff.csv`` within the record's
bounds in every run.

Mutants after the release
-------------------------

The merged bench of bb18afa left the slice's control mutants 90, 95, 98 and 105 and the top's mutant 2 without a
catching test. Two directed tests followed (ceb8540):

- ``cov_fill_cancel`` lands an invalidation of one requester at each offset of a window while a fill of that
  requester waits in a bank's engine or in its queue entry (entry 0 among them), and while an idle engine still
  holds the requester of its last fill. It catches 90 (``hot requester 1 hit a range cached before its
  invalidation at offset 9 after entry 0 was taken again``) and 95 (a way of a full set lost after the fence).
- ``cov_counter_carry`` sends 16,400 unchecked headers to port 6 and reads its counters, which catches 2 (``counter
  of port 6 kind 2 (01c8) read 16, expected 16400 to 16400``).

With them, ``--only bench,mutants,coverage`` runs catch 29 of 30 and 18 of 20 in the slice and 30 of 30 and 19 of
20 at the top, and ``--only bench`` passes in both A1 configurations. The remaining survivors are taken as
equivalent at the ports, by reasoning, not by a proof in the project:

- slice 0 (``fence_done`` held a cycle after ``fence_lift``): the fence control reads ``fence_done`` only in its
  wait state, at least 12 cycles after a ``fence_start``.
- slice 98 (``engine_cancel`` stuck at 0 in the logic of ``engine_wait`` only): the engine still goes idle on a
  cancel, and the stale wait flag of that one cycle is read only in the read and write states, before the idle
  state clears it.
- slice 105 (``scan_running`` stuck at 1): it changes ``scan_done`` only between a reset and the first fence, and
  ``scan_done`` is read only while a fence is active, where both versions agree from its second cycle on. A
  model check of a hand copy of that logic found ``fence_done`` equal; it is not part of the project.
- top 99 (the pseudo-LRU reset value inverted), shown equivalent before.

Mutants of the A1 slice
-----------------------

The A1 slice draws its mutants from the patched RTL, so its draw is not A0's. ``--only mutants`` of the A1
configuration on 6983f12 caught 27 of 30 over all modules and 17 of 20 in control logic. Beside the known
survivors 0, 98 and 105, three had neither a catching test nor an argument:

- 13, the clock pin of the fill gate of miss-queue entry 2 stuck at 1. The entry never latches a granted fill that
  has to wait for its bank's engine, and the engine later caches the entry's stale payload as a range of the
  entry's requester.
- 15, the reset term of the lane priority's next state in bank 2 stuck, so that ``rst_n`` no longer returns the
  priority to lane 0.
- 97, ``fill_write_now`` of bank 2 never taken in an idle cycle, so that every fill write waits for the forced one
  and takes a bank cycle from the lanes.

Three directed tests now catch them, each checked against the interface specification alone:

- ``cov_fill_entries``: three requesters of bank 1 miss on port 0 into entries 0 to 2 of a quiet queue while a
  stream of hits keeps the bank busy, so two of the fills wait in their entries. Each missed page shares its set
  with page 0 or the last page, where no requester has a range, and probes of those pages must resolve
  ``DEC_NO_RANGE``. It catches 13 (``requester 100d pages fffffffffffff-fffffffffffff read: got DIRECT peer 7
  walked 0, expected NO_RANGE``). The stuck entry keeps its power-up value, all ones in the mutant runs, and the
  probe of page 0 covers an all-zeros start. A power-up value that covers neither probe page would go unseen.
- ``cov_lane_reset``: both ports of every slice offer a hit of one bank at the same edge, in every bank, once
  before a core reset and twice after it, and the verdict of the winning lane leaves first. After the reset lane
  0 must win, and in A1 lane 1 in the round after. It catches 15 (``lane round 1, bank 2 of slice 0: verdict of
  port 0 at 29633, of port 1 at 29632, expected port 0 first``).
- ``cov_fill_idle``: port 0 streams hits into a bank with an idle cycle in every 8, then every 5, while a miss of
  another requester of that bank is filled. A fill waits for bank cycles that no lane takes (interface
  specification, Performance), so lane 0 may lose only the cycle of the replay. The lost cycles are counted from
  the rises of the stream's latency. Without a mutant each round at A1 loses one. It catches 97 (``fill in bank 2
  beside hits with an idle cycle in every 8: lane 0 lost 3 bank cycles, expected at most the replay's one``).

The three tests add about 4 s to the bench. The mutant figures below come from ``--only bench,mutants,coverage`` on
the tests of b81de50 (on a tree of 6983f12 with them), one run for each configuration, the top's with ``-D feed_points=signoff/no_feed_points.toml``. Bench
and coverage (100% of lines and branches) passed in each. The bench's runs took 47 s in all at either slice stepping
and 50 s at the top, and the top's mutant check took 1,548 s at four cores. The figures before are those of the A1
run above and, for A0 and the top, those of the runs after ceb8540, which were not repeated.

==============  ===========  ===========  ===========  ===========  ====================
configuration   all before   all after    control      control      survivors after
                                          before       after
==============  ===========  ===========  ===========  ===========  ====================
slice A1        27 of 30     29 of 30     17 of 20     18 of 20     0; control 98, 105
slice A0        29 of 30     29 of 30     18 of 20     18 of 20     0; control 98, 105
top A0          30 of 30     30 of 30     19 of 20     19 of 20     control 99
==============  ===========  ===========  ===========  ===========  ====================

The A0 draw holds the same mutants 13 and 97, which A0's bench caught before these tests: 13 by ``fence_fill_race``
(``requester 2348 ... got DIRECT peer 0 walked 1, expected DIRECT peer 0 walked 0``) and 97 by the workload (``slice
throughput 1.689 headers a cycle, the specification asks at least 1.7``). In A1 both runs pass with them, so the A1
draw needed tests of its own. A0's mutant 15 is another change of its own next-state logic and is caught by
``a1_incast``. The survivors left in both steppings are the ones argued above.

Hand-off
--------

``make handoff`` built, in 3 minutes, every view of both steppings from the databases of runs 16, 17, 19 and
20: GDS, LEF, Liberty and SPEF at SS, TT and FF, the netlist, the SDC of each mode, the pin order and the spare
map, with a manifest, under ``build/handoff``. In the clone of release 1.1, after runs 31 to 34, it built the same
set from that clone's databases (L15, T40 and their A1 ECOs) in 2 minutes, without an error. Nothing of it is
committed.

Flow script clean-ups on 6983f12
--------------------------------

Five clean-ups of the layout scripts and the A1 make include, each its own commit, were rebuilt from the released
build folder (L15, T40 and both A1 databases) on THREADS=4 and TOP_THREADS=4, one layout build at a time, with the
synthesized netlists kept. Each rebuild ran the stages whose content stamp changed, and its DEFs were compared with
``cmp`` against the released ones: slice routed, top routed, top ECO, slice A1 and top A1.

.. list-table::
   :header-rows: 1

   * - change
     - stages rebuilt
     - time (s)
     - DEFs
   * - one procedure routes chosen nets again (common routing file, both ECOs, both A1 ECOs, top violation reroute)
     - slice from the floorplan, top from the floorplan through the ECO, both A1 ECOs
     - 454
     - all five equal
   * - top ECO reads reg_clk's hold uncertainty from the constraints
     - top ECO, top A1
     - 62
     - all five equal
   * - one buffer-placing pair for the clock trunk and the rst_n tree, one leaf-arrival procedure
     - top from placement through the ECO, top A1
     - 204
     - all five equal
   * - bump feed share passed as an argument
     - top floorplan (same database, so placement to clock kept) and route; ECO stamp unchanged
     - 67
     - all five equal, power sources file equal
   * - A1 patched RTL copy on a content stamp
     - patched RTL copy only
     - under 1
     - copy equal to the released one (``diff -r``)

The sign-off configurations of A1 now include the tables that they share with A0 from ``signoff/p2pc_slice.common.toml``
and ``signoff/cyllene_p2pc.common.toml`` (ff0c9ef). Each of the four configurations, with its includes merged
and its variables put in, was compared key by key with the same merge before the change, and all four were
equal; the same comparison reports a difference when one mode's name is changed in a shared file. Runs 27 to 30
and the release runs read the new files.

At the last commit every layout stamp was removed and both levels were rebuilt from the floorplan through the ECO,
with both A1 ECOs, in 392 s. All five DEFs were byte for byte the released ones, as were the stage summaries
(top ECO: ``wns_ns 0.0141``, ``hold_ns 0.0091``, ``router_violations 0``). The slice, recorded at 6 threads,
came out the same at 4.

The slice's ECO, which is not part of the release flow, was run on L15 once with the script before the change and
once after it, and gave the same DEF. The top route's reroute of violation nets did not run, because the
detailed route of T40 ends with 0 violations, so that branch of the new procedure is exercised only through the
ECOs. With the old A1 rule an RTL file added with a date older than the copy was left out
(``Nothing to be done for 'a1-rtl'``). With the stamp the copy was made again with it, and again without it once
it was removed, while a date-only change of an RTL file and a patch made nothing.

Runs 27 to 30: power of sustained traffic
-----------------------------------------

Release 1.0 took power over the whole workload run, 24,096 cycles, of which the sustained traffic filled only
about 3,000; the rest was table programming, the warm-up and the quiet tail after the invalidation (``hdr0_valid``
high 16.7% of the time, each SRAM's ``ce_in`` about 7%). The workload now prints ``FIGURE sustained_start_ns``
and ``FIGURE sustained_end_ns`` around 2,100 cycles that contain its 1,500-cycle throughput window, and every
cycle between them is checked to have all eight lanes offering a header (93b11f3). The four configurations take
power from that window. In a scratch copy that let the lanes withdraw 1% of their offers from the window's start,
the workload failed with ``sustained traffic: lanes 00001000 offered no header at cycle 18974`` and three more.
In the RTL run the window holds 13,588 checked verdicts, 4.30% of them walked.

Run 27 is a whole sign-off of the slice on L15 with ``--record``: SIGNOFF PASS, 28 checks, setup +17.7 ps,
hold +8.1 ps, mutants 29 of 30 and 16 of 20 by the design file's runs. Run 28 is ``--only bench,power,ir
--record`` on the top's T40, with run 27's slice. Run 29 is a whole sign-off of the A1 slice with ``--record``:
SIGNOFF PASS, 29 checks, setup +17.2 ps, hold +8.1 ps. Run 30 is ``--only bench,power,ir --record`` on the A1
top with run 29's slice.

A first ``--only bench,power,ir`` run of the A1 slice gave the same 84.3 mW, but its report lists no GDS, since
none of its checks reads one, and the A1 top, which finds each block's own run by its GDS, then counted the slices
with their Liberty alone. That top run was stopped, and the whole run 29 took the slice's place.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - power (mW)
     - clock, sequential, combinational, SRAMs (mW)
     - IR drop
     - release 1.0, whole run
   * - 27
     - slice A0
     - 84.39
     - 7.08, 12.90, 4.87, 59.55
     - 0.394% VDD (2.76 mV), 0.351% VSS, against 1%
     - 73.30 mW, 0.368%
   * - 28
     - top A0
     - 407.14
     - 5.37, 4.34, 2.26, 57.6 and 4 x 84.39 in the slices
     - 1.521% VSS (10.6 mV at ``u_slice0``), 1.337% VDD, against 2%
     - 357.28 mW, 1.320%
   * - 29
     - slice A1
     - 84.31
     - 7.05, 12.84, 4.89, 59.53
     - 0.393% VDD, 0.351% VSS
     - 73.32 mW, 0.368%
   * - 30
     - top A1
     - 406.80
     - 5.36, 4.33, 2.28, 57.6 and 4 x 84.31 in the slices
     - 1.520% VSS, 1.336% VDD
     - 357.32 mW, 1.321%

Leakage (1.21 mW in the slice, 0.97 mW in the top's own cells) is counted within the rows. The slice's SRAM
power is 28.0 mW from the specification's 3.5 mW a macro, which the limits add, and 31.5 mW from the model's
clock-pin energy; the top's is 34.0 and 23.6 mW. Both levels stay within their IR shares, and the sum of the
worst drops is 1.91% against 3%, so the grid was not changed. The worst points are where they were in release
1.0: at the pins of slice 0 (``VSS``, at 80.4, 118.4 um) and slice 2 (``VDD``, at 514.1, 119.0 um) at the top, and
at two hold buffers at x = 35.5 um, y = 88 um in the slice.

``make bump-currents`` on run 28 gives 581.6 mA on each net, 9.23 mA a bump on average, from 1.14 to 14.53 mA on
``VDD`` and from 2.20 to 14.09 mA on ``VSS``; the bumps of the column over the channel between slices 2 and 3
carry the most. The script sums the segment currents that leave each feed node, and the bumps of each net add up
to the supply current of the run's power. Given the ``VDD`` and ``VSS`` feed points swapped it finds 0 mA and
fails (``make bump-currents-fails``).

Runs 31 to 34: release 1.1
--------------------------

A first clean clone of 532e141 started ``make signoff RELEASE=1`` while the CI run of 9670010 was building and
checking both levels beside it. Sixteen minutes in, with the slice's sign-off run under way, the machine ran out
of its 48 GB: the kernel killed the sign-off's routing checker (``error rules: openroad exited with -9``) and then
the sign-off run itself (``make: *** [Makefile:182: signoff-slice] Killed``). The CI run passed beside it. A
second clean clone of 532e141 then ran the release alone.

The second clone rebuilt both levels from RTL, judged each with the release bars, ran the own checks and the bump
currents after the top, then each level's A1 ECO with its sign-off, the spare-cell distance check and the GDS XOR,
in 163 minutes (``release_1.1.txt`` holds the verdict lines). The rebuilt final DEFs of the slice, the top and
both A1 databases are byte for byte those of L15, T40 and their A1 ECOs in the working tree. No locked copy of the
limits lies beside the clone, so each run's lock check read N/A; ``signoff lock`` in the working tree passes.

========  ==========  ======================  ======================================================
run       level       verdict                 figures
========  ==========  ======================  ======================================================
31        slice A0    SIGNOFF PASS, 28        setup +17.7 ps, hold +8.1 ps, IR 0.394%, 84.39 mW,
                                              mutants 29 of 30 and 18 of 20
32        top A0      SIGNOFF PASS, 29        setup +7.3 ps, hold +3.1 ps, port skew 14.3 ps, IR 1.521%,
                                              407.14 mW, mutants 30 of 30 and 19 of 20
33        slice A1    SIGNOFF PASS, 29        frozen, setup +17.2 ps, hold +8.1 ps, IR 0.393%, 84.31 mW,
                                              1.739 headers a cycle, mutants 29 of 30 and 18 of 20
34        top A1      SIGNOFF PASS, 30        frozen, equivalence with the patched RTL (11,426 registers),
                                              setup +7.3 ps, hold +3.1 ps, IR 1.520%, 406.80 mW, mutants
                                              30 of 30 and 19 of 20
========  ==========  ======================  ======================================================

Each run's figures lie within the record's bounds of ``signoff.csv`` (the record check passed in each). The own
checks after run 32 all passed, and ``make bump-currents`` gave the figures of run 28. The spare-cell distance check
and the GDS XOR passed at both levels after runs 33 and 34.

CI on 9670010
-------------

A clean clone of 9670010 (the power window, the script clean-ups and the shared sign-off tables, before the A1
mutant tests) ran ``.ci/run`` with an empty HOME: 23 steps passed and 0 failed in 2,112 s, beside the release
build of 532e141 that started four minutes later. Both levels' final DEFs came out byte for byte equal to L15 and
T40. Its mutants check caught 29 of 30 and 18 of 20 in the slice, and 30 of 30 and 19 of 20 at the top.

CI on 4d028cb
-------------

A clean clone of 4d028cb (the testbench's watch logged by the verdict monitor, after the review) ran ``.ci/run``
with an empty HOME: 23 steps passed and 0 failed in 1,884 s, with the same final DEFs and mutant figures as on
7860130 (slice 29 of 30 and 18 of 20, top 30 of 30 and 19 of 20). The commits after it change records only.

CI on 7860130
-------------

A clean clone of 7860130 (the release records, after the tests of ceb8540) ran ``.ci/run`` with an empty HOME: 23
steps passed and 0 failed in 1,889 s. Both levels' final DEFs came out byte for byte equal to L15 and T40, the
layouts of the release runs. Its mutants check caught 29 of 30 and 18 of 20 in the slice, and 30 of 30 and 19 of
20 at the top.

CI on f7b8114
-------------

A clean clone of f7b8114 (the testbench's shared reset length and per-test setup, after the review) ran
``.ci/run`` with an empty HOME: 23 steps passed and 0 failed in 2,158 s, with the same final DEFs as runs 16 and
19 and the same mutant figures as on 381f720.

CI on 381f720
-------------

A clean clone of 381f720 (the last commit that changes more than documents, records and the clocks row of the pending list) ran ``.ci/run`` with an
empty HOME: 23 steps passed and 0 failed in 2,577 s, beside the whole sign-off of the top's A1. Both levels'
final DEFs came out byte for byte equal to the ones signed off in runs 16 and 19. With the merged bench alone
the mutants check caught 29 of 30 and 16 of 20 in the slice (survivor 0; control 90, 95, 98 and 105), and 29 of
30 and 19 of 20 at the top (survivors 2 and 99). A first clone of the same tree failed its mutants step only
because a sign-off process of an earlier clone, stopped by hand, had written into the new clone's folder.

CI on e1a663f
-------------

A clean clone of e1a663f (the ECO without a dead branch) ran ``.ci/run`` with an empty HOME: 23 steps passed and
0 failed in 2,358 s; one of bc15471 before it did the same in 2,158 s (the last CI before took 3,947 s; the slice's
layout checks now run while the top is built). The commits after e1a663f change documents only. Both levels'
final DEFs came out byte for byte equal to the ones signed off in runs 14 and 15. Its mutants check caught 29 of
30 and 16 of 20 in the slice, and 29 of 30 and 19 of 20 at the top with the three directed runs added after run 15
(survivors: slice 0; top 2, a long counter, and 99, shown equivalent in the commit of those runs).
