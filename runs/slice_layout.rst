Slice layout runs
=================

These runs took the placed slice (BANKS = 5) through the clock tree, routing, views and GDS. Figures are
at SS in ``func`` with 5% derates and 21 ps uncertainty, timed with the routed wires extracted by the
platform's rules unless a row says otherwise. From run L6 on, the steps time SS and FF together, and
hold is the worse of the two. Every figure rests on the typical-only view of ``fakeram7_64x256`` and is
an estimate there.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - router DRC
     - cells
   * - L1
     - the flow as it stood (RVT tree, SRAMs abutting)
     - clocked
     - -24
     - -24
     - +10
     - 
     - 
     - 77,418
   * - L2
     - first route
     - routed
     - 
     - 
     - 
     - 0
     - 24
     - 
   * - L3
     - stacked SRAMs 1.08 um apart
     - routed
     - 
     - 
     - 
     - 0
     - 0
     - 79,447
   * - L4
     - fill and fence registers held under their pins
     - routed
     - -9
     - -22
     - +17
     - 0
     - 0
     - 79,451
   * - L5
     - LVT clock buffers
     - routed
     - +5
     - 0
     - +16
     - 0
     - 0
     - 76,374
   * - L6
     - SS and FF timed together, port buffers, slew margins
     - routed
     - +5
     - 0
     - +6 (FF)
     - 0
     - 0
     - 82,162
   * - L7
     - SRAM clocks on ungated leaves, scan enable tree repaired
     - routed
     - +15
     - 0
     - +7 (FF)
     - 0
     - 0
     - 81,019
   * - L8
     - output buffers, port cells kept, bands released, 10 ps setup margin
     - routed
     - +7
     - 0
     - +9 (FF)
     - 0
     - 0
     - 82,401
   * - L9
     - outline from 13% growth, placement repair at 20% of area a percent of period
     - routed, GDS, views
     - +25.9
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 81,562
   * - L10
     - ``BANKS`` = 4, one repair procedure, spares for 1.1 times the instances
     - routed, GDS, views
     - -5.5
     - -0.01
     - +8.8 (FF)
     - 0
     - 0
     - 68,770
   * - L11
     - south ports repaired 70 ps past their budgets
     - routed, GDS, views
     - -4.7
     - -0.01
     - +9.3 (FF)
     - 0
     - 0
     - 68,160
   * - L12
     - lane arbiter kept as a module, setup repair 20 ps past the target on global routes
     - routed, GDS, views
     - +15.5
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 69,274
   * - L13
     - slews 35% from their limit on global routes
     - routed, GDS, views
     - +14.9
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 69,299
   * - L14
     - slew margin back to 20%, wires cut at 100 um at placement
     - routed, GDS, views
     - +1.9
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 70,623
   * - L15
     - round-robin arbiter form for A1 (priority held at lane 0)
     - routed, GDS, views
     - +5.9
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 70,244
   * - L16
     - a clock gate at each SRAM's clock pin (release 1.2)
     - routed, GDS, views
     - +11.3
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 69,371
   * - L17
     - ports straight from their flops (review row W2, release 1.3)
     - routed, GDS, views
     - +5.4
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 69,003

L1 and L2: the starting point
-----------------------------

The tree built on the flow as it stood had 395 to 413 ps of insertion delay at the flops and met the
flop-to-flop paths, but the fill port's clock gate missed by 24 ps::

    Startpoint: fill_valid (input port clocked by clk)
    Endpoint: u_fill_gate.u_icg (rising clock gating-check end-point clocked by clk)
                          222.5  931.5   clock network delay (propagated)
                          -24.1   slack (VIOLATED)

The gate's 131 fill registers had been placed from y = 84 to 287 um, so the gate needed a branch of
about 190 ps below it and was clocked that much ahead of the mean, while its enable is a port that
counts from the mean. The first route then left 24 violations (16 M4 spacing, 8 shorts), all at the
lines where the two SRAMs of a bank abutted: the first pin above the edge can only be reached on M4,
and its wire end met the lower macro's obstruction and the upper one's VSS stripe.

L3 and L4: SRAM gap and port bands
----------------------------------

Stacked macros now stand 1.08 um (four rows) apart, which cleared every router violation; the outline
grew by 0.6 um in width. The fill and fence registers are held in 10 um bands under their north pins,
which took the fill gate's path from -24 to -6 ps after the tree. We first read the routed timing
without the extraction (the timer keeps the global-route estimates unless the extraction is handed
over for timing), so L3 has no timing figures. Once read properly, L4 missed by 9 ps on bank-pipeline
paths whose launch and capture clocks were 68 ps apart, most of it the 5% derate on 10 to 12 unshared
RVT stages.

Two other tries did not help and were dropped: copies of the clock gates (``-clone_clock_gates``,
-34 ps after the tree) and a looser leaf slew (``-max_slew 50``, -17 ps routed).

L5: LVT clock buffers
---------------------

With LVT buffers the insertion delay fell from about 435 to 340 ps and the timer's spread of register
arrivals, derates included, from 81 to 66 ps. The routed slice met setup with +5 ps and no router
violation. Sign-off (``--only slack,electrical,clocks``) then found:

====================  ==========================================================================
item                  result
====================  ==========================================================================
hold/func/FF          -8.9 ps, 371 endpoints, mainly scan shift paths from QN to the next SI
slew/func/SS          46 pins over 320 ps on the scan enable tree (worst 369 ps at an SE pin)
port_buffers          7 input ports reached logic without a buffer
slew/func/TT (clock)  32 clock pins over 60 ps (77 ps), on one leaf
port_skew             passed, worst port register 25 ps from the mean at SS (limit 35 ps)
setup                 passed, +24 ps at SS
====================  ==========================================================================

L6 and L7: hold at FF, electrical limits and the SRAM clocks
------------------------------------------------------------

Each step now times SS and FF, so hold is repaired at FF as well. Inputs that reach more than one
cell, or a cell that is not a buffer, get a buffer at their pin. Repair on global routes keeps a 20%
slew and 10% load margin, and the scan enable tree is repaired with the case analysis of the
constraints lifted, because a net held constant showed no slew to the repair (436 ps at SE pins
when measured with it lifted).

The leaf with the slow clock edge was one that an SRAM clock pin had been hung on. Tracing the macros'
clock nets showed a worse fault: seven of the ten SRAMs hung on leaves behind clock gates, so their
clock would stop with the gate. Each SRAM now gets a copy of the nearest leaf buffer of the ungated
tree, driven from the same net. The worst clock-pin slew at TT is now 36 ps, and the flops' skew on the
routed slice fell from 43 to 34 ps.

===========================  ===============  ===============
figure (routed, extracted)   L5               L7
===========================  ===============  ===============
WNS SS                       +5.1 ps          +15.0 ps
hold SS / FF                 +16.2 / -8.9 ps  +21.9 / +7.3 ps
flop clock latency at SS     310 to 355 ps    271 to 305 ps
SRAM clock latency at SS     336 to 357 ps    278 to 316 ps
clock-pin slew at TT         77 ps            36 ps
router violations            0                0
===========================  ===============  ===============

L8: sign-off of L7 and its fixes
--------------------------------

A whole sign-off run of the slice on the L7 database passed slack (45 items, every mode and corner),
clocks, routing, LVS, equivalence, power, constraints and exceptions. It failed two items:

.. code-block:: text

    fail legal: check_placement: region placement (52): fence_q[0]$_DFF_P_, fence_q[13]$_DFF_P_ and 50 more
    fail port_buffers: 3 ports meet logic with no buffer or pad between: hdr0_valid, verdict1_ready, verdict1_valid

Legalization and repair had moved fence registers a little past their band, which the placement check
reads as illegal. The bands are now taken out of the database once global placement has put the
registers in them. Two inputs had met a single inverter at placement that repair later folded into
logic, and an output was driven by a gate that also fed logic inside. Outputs now get a buffer as well,
and the single buffer or inverter that a port already meets is kept through repair. The new placement
closed with less margin (+1.3 ps routed), so setup repair on global routes now aims 10 ps past the
target, which gave +7.3 ps after extraction. Sign-off of L8 (``--only slack,electrical,placement``)
passed all three: setup +15.9 ps and hold +6.4 ps over every mode and corner, no slew, load or
port-buffer fault, and a legal placement.

L9: utilization and the placed bar
----------------------------------

L8 routed at 59.4% utilization against 62% within 2 points, because the outline allowed 18% of growth from
synthesis to the routed layout and routing took about 13%. At placement L8 stood at -46 ps against the -35 ps bar
of the placed slice: its setup repair stopped at -52.6 ps, and its log said that the rows had room and that the
default price of area had ended the repair. L9 sizes the outline from 13% growth (core 130.68 x 282.96 um instead of
132.25 x 286.20) and lets placement repair pay up to 20% of cell area for a percent of the period::

  placed   WNS +9.3 ps   TNS 0      74,191 cells   SLVT 6.9%
  routed   WNS +25.9 ps  hold +9.9 ps (FF)   0 router violations
  utilization 62.31% (own check on the routed DEF)

The smaller outline alone, at the default price, placed at +3.2 ps in a trial of its own. The whole sign-off of L9
(sign-off run 11 in ``README.rst``) passes every check.

L10 to L12: four banks and margins for the top
----------------------------------------------

L10 is the slice at ``BANKS`` = 4 with the flow of L9: 54,885 synthesized cells, a 119.07 x 260.01 um outline
from the same 13% growth (30,960 um2 against the 33,500 um2 goal), placed at +11.9 ps and routed at -5.5 ps on
the flow's timer. Its whole sign-off (run 13 in ``README.rst``) passed 27 checks and failed mutants (25 of 30
caught, against 26): setup +15.2 ps, hold +7.4 ps, 73.6 mW on the workload at TT, 1.783 headers a cycle.

At the top, the verdict_ready inputs of all four slices then missed setup by 12 to 60 ps (top sign-off of
T20), while the slice's own sign-off read only +17 ps at verdict0_ready, in its output credit counter::

  top:   verdict6_ready to u_slice3/verdict0_ready  -59.9 ps   (SS, 8 endpoints, all verdict_ready)
  slice: verdict0_ready to output_credit at_least_q[0]  +17.0 ps

The top's 5% derates on the clock paths to the slice and to the register that its budgets count from take up to
77 ps there, which the slice's budgets leave out. L11 repairs the south ports 70 ps past their budgets (the
constraints' south_margin, which sign-off and the views leave at 0). The worst south input at the slice's own
sign-off went to +97 ps, setup +7.1 ps and hold +7.2 ps over all paths, SLVT from 14.9 to 22.3%, and the top's
port paths met. But the slice's view then gave a minimum period of 713.7 ps, from its worst register path on the
flow's extracted wires (-4.7 ps), which the top checks against the 709 ps period (-4.7 ps at every slice).

L12 keeps ``p2pc_lane_arbiter`` as a module for stepping A1 and repairs setup 20 ps past the target on global
routes: +15.5 ps routed, a view minimum period of 676.8 ps, SLVT 15.8%, and sign-off slack passes. Its electrical
check failed on two pins of the reset synchronizer's bypass gates (363 ps against 320 ps, on a 130 um net from a
BUFx3 that global routing had put within the 20% margin). L13 kept slews 35% from their limit on global routes,
and the same net still came out at 343 ps, because repair had put one buffer next to the test-mode inverter at
the north edge, 147 um from the gates at mid-height, and global routing does not cut a net for its length.
L14 goes back to 20% and cuts every wire longer than 100 um at placement.

L15 takes the A0 arbiter in the round-robin form for stepping A1 (``plan.rst``, Ingress and banks): each bank's
priority flop, held at lane 0 by a next-state module that synthesis keeps. It has 55,589 synthesized cells (55,157
in L14) and a 119.23 x 260.28 um outline. The flow's timer reads setup +5.9 ps and hold +8.8 ps on extracted
wires, with 203 to 272 ps of setup slack at the four priority flops. The A1 ECO on it replaced each next-state
module by an XOR2 and an AND2 from spares (8 gates, no flop; 21 nets routed again), left setup and hold as they
were, and was proved equivalent to the patched RTL; its GDS differs from A0's on metal and via layers only, and
every flop stays within 18.9 um of a spare group.

L16: SRAM clock gates
---------------------

L16 is L15's flow on the RTL of release 1.2, in which each SRAM wrapper clocks its macro through a clock gate
(the design plan, SRAM clock gates). The clock step takes each gate off the clock while the tree is built, as it
took the macros' clock pins before, and then hangs it from the input net of the nearest leaf buffer of the
ungated tree, at the macro's clock pin, as an ICGx5 SLVT where L15 had a copy of that leaf buffer. The flow's
report after routing::

  sram_clock_latency_min_ps 294.0
  sram_clock_latency_max_ps 304.8
  clock_latency_mean_ps 288.5      (flops 274.6 to 317.1)

=================================  ==============  ==============
figure                             L15             L16
=================================  ==============  ==============
synthesized cells                  55,589          55,402
placed WNS, ideal clocks           -42.2 ps        +19.6 ps
routed setup, flow's timer         +5.9 ps         +11.3 ps
routed hold, flow's timer (FF)     +8.8 ps         +9.3 ps
flop clock arrivals                296 to 334 ps   275 to 317 ps
SRAM clock pins                    311 to 327 ps   294 to 305 ps
routed cells                       70,244          69,371
adjusted overflow tracks           1,970           183
sign-off setup, hold               +17.7, +8.1 ps  +29.7, +6.4 ps
power of sustained traffic         84.39 mW        69.62 mW
=================================  ==============  ==============

The sign-off figures are those of runs 31 and 36 (``README.rst``). The placement settings are L15's; the netlist
is a new synthesis, and no single cause of the better placed slack was traced. At the worst SRAM gate the enable
comes from a miss-queue return through a lane arbiter's grant and meets the gate's setup with 67 ps to spare at
SS on extracted wires, where the exact bank enable would have been about 14 ps short (design plan, SRAM clock
gates). Utilization is 63.07% and SLVT 16.3% of the cells, and every flop lies within 20.2 um of a spare group
(own checks). Rebuilt after the gate procedures moved into ``flow/common/clocks.tcl``, the routed DEF came out
byte for byte the same.

L17: the mended RTL of release 1.3
----------------------------------

L17 is L16's flow, unchanged, on the RTL of release 1.3, in which ``hdrN_ready`` and ``verdictN_valid`` come
straight from their flops (design review, row W2). Synthesis gave 54,237 cells, 1,165 fewer than L16's, where
the RTL lost two gates; no cause was traced beyond synthesis taking other choices on a changed netlist. The
floorplan sizes the outline from the synthesized area, so the slice is now 119.124 x 260.010 um (30,973 um2)
against L16's 119.232 x 260.280 um. The flow's report after routing::

  wns_ss_ns 0.0054     hold_ff_ns 0.0086
  clock_latency_min_ps 255.5   clock_latency_max_ps 291.3   clock_latency_mean_ps 270.5
  sram_clock_latency_min_ps 283.3   sram_clock_latency_max_ps 292.2
  adjusted_overflow_tracks 389     router_violations 0

=================================  ==============  ==============
figure                             L16             L17
=================================  ==============  ==============
synthesized cells                  55,402          54,237
placed WNS, ideal clocks           +19.6 ps        +13.3 ps
routed setup, flow's timer         +11.3 ps        +5.4 ps
routed hold, flow's timer (FF)     +9.3 ps         +8.6 ps
flop clock arrivals                275 to 317 ps   256 to 291 ps
routed cells                       69,371          69,003
wire length, sign-off              728,128 um      692,055 um
sign-off setup, hold               +29.7, +6.4 ps  +26.0, +7.1 ps
power of sustained traffic         69.62 mW        69.34 mW
=================================  ==============  ==============

The sign-off figures of L17 are those of the record runs 45 and 47 (``README.rst``). The A1 ECO of L17 takes its
eight gates as on L16, with the flow's timer at +5.4 ps of setup and +8.7 ps of hold.

Stage times
-----------

Measured at 6 threads on the L7 flow from a clean folder, with other jobs on the machine. The run
gave the same routed DEF, byte for byte, as the one before it.

==============================  =====
stage                           s
==============================  =====
floorplan, grid, pins, scan      2
placement                        33
clock tree and repair            49
routing and extracted timing     40
final views, three corners       18
GDS                              15
==============================  =====

Synthesis adds about 45 s, so the slice goes from RTL to GDS in under 4 minutes.

Not yet checked
---------------

The gated branches still start early: the miss queue's payload gates are clocked about 140 ps ahead of
their registers, whose entries span the height of the slice. Their gating checks pass. No ECO was run,
since the routed slice has no violation in the flow's own timing; the ECO script was tried once on the
L7 database (20 s, 4,891 nets routed again, no router violation, FF hold from +7.3 to +12.0 ps). The
sign-off of L7 also passed DRC (kit markers of the stock classes only), LVS, gate-level simulation, IR
drop and power. L8 was signed off for slack, electrical limits and placement only; its clocks, DRC and
LVS were not run again.
