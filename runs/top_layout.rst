Top layout runs
===============

These are the runs of ``cyllene_p2pc`` from placement to the routed database and GDS that
decided something. Figures are at SS in ``func`` with 5% derates and 21 ps setup uncertainty,
from the router's timer: placement and tree figures on estimated wires (clock nets at M5's
resistance), global-route figures on global-route parasitics and the routed figures on
extracted parasitics. Every figure that passes through an SRAM rests on the kit's typical
SRAM view and is an estimate. All runs used four threads. T1 to T3 and T10 with E5 were made in a
development folder, the others in ``build/cyllene_p2pc``; T10 and E5 were copied there and are
the layouts that stand in ``build/cyllene_p2pc/route`` and ``build/cyllene_p2pc/eco``.

.. list-table::
   :header-rows: 1

   * - run
     - slice view
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - clock skew (ps)
     - overflow
     - router DRC
     - cells
   * - T1
     - placed, 120 x 262 um
     - clock tree
     - -725
     - -5.47
     - +1
     - 600 (gated trees unbalanced)
     -
     -
     - 40,003
   * - T2
     - placed, 120 x 262 um
     - global route
     - -886
     - -8.36
     - -141
     - 57
     - 77 tracks, failed
     -
     - 38,588
   * - T3
     - routed, 132 x 289 um
     - global route
     - -653
     - -135.6
     - -136
     - 134
     - 0
     -
     - 38,698
   * - T4
     - routed, 132 x 289 um
     - routed
     - -467
     - -61.7
     - -77
     - 65
     - 0
     - 2
     - about 38,500
   * - T5
     - routed, 132.25 x 288.36 um
     - routed, GDS
     - -512
     - -51.6
     - -90
     - 64
     - 0
     - 0
     - 38,900
   * - E1, on T5
     - same
     - ECO
     - -512
     - -51.7
     - -91
     - 65
     - 0
     - 0
     -
   * - E2, on T5
     - same
     - ECO with clock balance
     - -512
     - -60.2
     - -59
     - 50
     - 0
     - 0
     -
   * - T6
     - same
     - routed, GDS
     - -514
     - -23.7
     - -131
     - 63
     - 0
     - 0
     -
   * - E3, on T6
     - same
     - ECO with clock balance, GDS
     - -514
     - -29.0
     - -52
     - 43
     - 0
     - 0
     -
   * - T7
     - same, new top RTL
     - detailed route, stopped
     - -140 (tree)
     - -15.8 (tree)
     - -49 (tree)
     - 84 (tree)
     - 0
     - 253
     - 37,194 placed
   * - T8
     - same
     - routed
     - -259
     - -50.6
     - -125
     - 121
     - 0
     - 0
     - 40,677 after the tree
   * - T9
     - routed, of 17:27
     - routed, GDS
     - -265
     - -38.0
     - -105
     - 127
     - 0
     - 0
     - 42,149 after the tree
   * - E4, on T9
     - same
     - ECO, failed
     -
     -
     -
     -
     -
     - 36
     -
   * - T10
     - same
     - routed, GDS
     - -273
     - -42.1
     - -99
     - 82
     - 0
     - 0
     - 41,833 after the tree
   * - E5, on T10
     - same
     - ECO with clock balance, GDS
     - -261
     - -55.8
     - -35
     - 81
     - 0
     - 0
     -

Clock tree (T1 and T2)
----------------------

The stock tree builder, given the whole clock from the port, had made a tree of 27 levels
with latencies from 582 to 1,415 ps (833 ps of skew). We now build the trunk ourselves: a
root buffer at the clk pin, BUFx12f buffers every 110 um along the middle of the north strip
to the die centre, equal branches from there to the points between slices 0 and 1 and
between slices 2 and 3, and a buffer above each slice clock pin. The top's flops and clock
gates are moved onto one tap buffer per region (west, walker column, east) at the centroid
of their leaves, and the tree builder only builds below the taps and behind the gates.

The first try listed the tap nets and the gated nets in one call. The gated trees were then
not balanced against the rest: behind the clock gates the flops came 55 to 680 ps after the
gate, and the walker region alone spread over 476 ps. Building the gated trees first and the
tap trees in a second call lets the second call see the delay behind each gate, which took
the walker region to 57 ps. Delay buffers in front of the branch ends then bring every
branch to the latest branch mean, counting a slice's registers at its pin arrival plus the
insertion delay that its view states as its clock tree path.

The SRAM clock pins hang on the leaf of their nearest flop. reg_clk gets its own tree from
its pin, local to the register port.

Routing blockers (T2)
----------------------

The first global route failed with 77 tracks of overflow, because 1,139 nets had to pass the
channel between slices 0 and 1. Three causes showed in the congestion report:

- Repair had buffered the nets between south pins and the slice pins above them. With no
  rows under a slice the buffers stood in the walker column, and their wires ran along the
  die's edge under the slices. These 1,392 nets are now kept unbuffered (``port_nets.tcl``).
- Tapcell had left row pieces in the 12 um channels, and 3,094 cells stood there. The rows
  are now dropped after tapcell, as the plan intends.
- The reg_clk side of the register port stood in the walker column, 280 um from its pins, and
  its nets ran under the slices too. Its flops now stand in the top of the west column and
  the west pins in the upper part of the edge, so the crossing runs along the strip.

Clock nets route on M4 and up since T3. On any layer the tree that met 44 ps of skew on
estimates read 189 ps after global route (T3 before the change); on M4 and up it read 134 ps
at global route and 65 ps extracted.

Detailed route (T3 to T5)
-------------------------

T3's detailed route did not converge: after 27 minutes it still had 215 to 600 markers,
shorts and spacing on every layer, with restarts, and we stopped it. Its placement came
from the development folder; we did not find why it differed, because the same scripts on
the slice's then current views routed in 112 s (T4). T4 ended with two M4 spacing markers at the lowest read-data pins of the
upper range SRAMs, which abutted the obstruction of the macro below. The two macros of each
stack now stand four rows apart, and T5 routed with 0 violations, 0 opens, 0 unrouted nets and
0 antenna violations (ASAP7's technology LEF states no antenna rules).

T5, extracted, per branch (``cyllene_p2pc.regions``)::

  slice insertion delay 273.6 ps
  branch      leaves    min_ps   mean_ps    max_ps   skew_ps
  walker        8833     849.1     862.9     892.8      43.7
  east           874     856.4     872.5     890.0      33.5
  west           413     863.7     887.3     909.9      46.3
  u_slice0         1     908.0     908.0     908.0       0.0
  u_slice1         1     912.6     912.6     912.6       0.0
  u_slice2         1     906.7     906.7     906.7       0.0
  u_slice3         1     902.3     902.3     902.3       0.0
  skew over all leaves 63.5 ps, between branch means 49.7 ps

The branches were within 12.5 ps on estimates. Routed, the trees of the regions came out
faster than the M5 figure and the trunk slower, so the slices' registers stand about 40 ps
after the top's.

Hold repair and the ECO (E1 to E3, T6)
--------------------------------------

The ECO (``eco.tcl``) repairs setup and hold on the extracted parasitics of the routed
database and routes the changed nets again. On T5 alone (E1) it gained nothing: the worst
misses are wire and constraint matters, and the hold misses sit on the pin-to-slice nets,
which take no buffers. E2 first balances the clock branches on the extracted wires, taking
a delay buffer out of each branch that stands more than half a buffer after the mean arrival
of the top's flops, from which the port delays count. That took the skew over all leaves
from 65 to 50 ps and hold from -91 to -59 ps.

The global-route parasitics put the far leaves of the trees up to 180 ps late (skew 186 ps)
where extraction puts them within 65 ps, so hold repair at global route added buffers that
the routed layout did not need. They cost the invalidation inputs 295 ps of setup on T5. T6
repairs only setup at global route, which took the routed TNS from -51.6 to -23.7 ns, and
leaves hold to the repair behind the tree and to the ECO. E3 on T6, extracted::

  branch      leaves    min_ps   mean_ps    max_ps   skew_ps
  walker        8833     850.5     863.7     887.5      37.0
  east           874     849.9     866.4     878.8      28.9
  west           413     844.1     873.5     885.5      41.5
  u_slice0         1     877.3     877.3     877.3       0.0
  u_slice1         1     850.8     850.8     850.8       0.0
  u_slice2         1     878.3     878.3     878.3       0.0
  u_slice3         1     874.9     874.9     874.9       0.0
  skew over all leaves 43.4 ps, between branch means 27.5 ps

New top RTL (T7, T8)
--------------------

The top's new RTL (register path with a registered counter select, the invalidation port with
its own reset synchronizer, the walker's two-stage range compare) synthesized to 28,209 cells
and 11,335 registers and took the slack behind the tree from -552 to -140 ps. Its detailed
route (T7) did not converge: after nine minutes it still had 253 markers, nearly all shorts
and spacing on M6 at the top of the 10 um channel between the west index SRAM and the range
stack, where that channel's wires enter the strip (global route: 139% of what detailed
routing can fill there). With 20 um side channels, taken from the middle channel, the
tightest spot fell to 121%, and T8 routed in 94 s with 0 violations. The slice's views changed
while T8 ran (insertion 274 to 315 ps), so T8's tree was balanced to the old figure and its
slices' registers came out 75 to 100 ps after the top's; T9 repeats it on the new views.

T9 and its sign-off check
-------------------------

T9 repeats T8 on the slice's views of 17:27 (insertion 313 ps): 0 router violations, 0 opens, 0 unrouted nets, 0 antenna
violations, 42,149 cells after the tree (7,345 um2, 15.5% SLVT). Its branches were within 21 ps
on estimates and 56 ps extracted (skew over all leaves 127 ps), which the ECO is meant to
even out. E4, the ECO on T9, failed: its repair added 3,796 hold buffers and resized 4,396
cells, and the incremental route ended with 36 markers (16 end-of-line keep-outs, 9 shorts),
so extraction refused the layout. E3 on T6 had routed clean; an ECO of this size is no ECO, and
its hold repair needs a bound.

``signoff run --only slack,electrical`` on T9 (3 minutes)::

  FAIL  electrical   6 of 13 items passed
        fail slew/func/SS: 184 pins over; worst u_slice0/scan_in[5] 0.4925 ns (at most 0.3168)
        fail port_buffers: 1394 ports meet logic with no buffer or pad between: hdr0_data[0], ...
  FAIL  slack        36 of 45 items passed
        fail setup/func/SS: -0.27873 ns, u_slice3/stray_retire1 to
             u_transport.g_slice[3].report[1][1]$_DFF_P_/D; 438 of 26078 endpoints miss
        fail hold/func/SS: -0.092397 ns, hdr3_data[90] to u_slice1/hdr1_data[90]
        fail hold/func/FF: -0.11365 ns, u_transport.g_slice[1].u_walk.q[44]$_DFF_P_/QN to
             u_transport.g_slice[0].u_walk.q[62]$_DFF_P_/SI; 2409 of 26023 endpoints miss

Our own SS figure (-265 ps, TNS -38.0 ns) is within 14 ps of sign-off's. Three of these are
the layout's own doing:

- The scan inputs of slice 0 were kept unbuffered with the south pins' nets, though they come
  from the west edge; ``port_nets.tcl`` now keeps only nets whose pins stand within 5 um.
- Sign-off wants a buffer at every switching port, and the 1,394 south pins feed the slices
  with none, since there is no row under a slice. A row band of about 1 um along the south
  edge under the slices would take one buffer a pin; that moves the slices up and is not done.
- The layout repairs hold at SS only, because it loads the SS libraries alone. At FF 2,409
  endpoints miss hold, mostly scan shift paths from one flop to its neighbour.

T10 and E5: the layout in build
-------------------------------

T10 keeps the scan inputs buffered and bounds the ECO's hold repair at 1% of the instances. It
is the layout in ``build/cyllene_p2pc/route``, and E5 in ``build/cyllene_p2pc/eco``. Both
routed with 0 violations, 0 opens and 0 unrouted nets. E5 took out one or two delay buffers
from each slice branch and the west region, added 745 hold buffers and rerouted in 95 s:

.. list-table::
   :header-rows: 1

   * - figure
     - T10, routed
     - E5, ECO
   * - WNS (ps)
     - -273
     - -261
   * - TNS (ns)
     - -42.1
     - -55.8
   * - hold at SS (ps)
     - -99
     - -35
   * - skew over all leaves (ps)
     - 82
     - 81
   * - spread of the branch means (ps)
     - 56
     - 35

E5 trades setup on the slices' outputs for hold on their inputs. Sign-off was not run on T10
or E5, because a whole sign-off of the slice was running; the T9 check above is the latest.

What still failed at E3
-----------------------

- ``scan_in[8]`` to the reg_clk flops of chain 8 (-514 ps): the port was constrained on clk,
  and the clk to reg_clk bound of 709 ps then counted from clk's mean arrival. The func
  constraints now count it from reg_clk; the next run shows the effect.
- The reset from the synchronizer in the walker column to the fence control in the east
  column and to the transport stages (-279 to -158 ps), the walker's select to its response
  register (-228 ps), the invalidation inputs into the fence control (-190 ps), the register
  read data (-161 ps) and the fence to the transport stage above slice 2 (-161 ps). These
  are wire lengths of 300 to 600 um in one cycle, or logic that the top's new RTL changes.
- Hold at the slices' header and tag inputs (-52 ps after E3). The port delays count from the
  top's mean arrival, about 865 ps, and the 5% derates take about 90 ps between the early
  reference and the late slice pin with no common path credited. The nets cannot take hold
  buffers at the top, because there are no rows under the slices.

Stage times
-----------

T10 and E5 on four threads: synthesis 19 s, floorplan and placement about 3 minutes together,
clock tree 11 s, repair behind it 23 s, global route with repair 38 s, detailed route 110 to
123 s, checks, outputs and extraction 10 s, GDS 30 s, ECO 95 s (218 s for E3) and its GDS
25 s. The top takes about 10 minutes from synthesis to the ECO's GDS, well inside CI's 180
minutes; a detailed route that does not converge (T3, T7) is the risk, and it showed within
five minutes each time.

Regions, port buffers and the clock tree (T12 to T17)
-----------------------------------------------------

These runs were made at four threads, in development folders from the committed scripts of the moment and
then in ``build/cyllene_p2pc``, whose T17 came out byte for byte equal to its trial. Placement figures use
ideal clocks; routed figures are from the flow's own timer at SS, hold over SS and FF from T13 on.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed WNS (ps)
     - routed WNS (ps)
     - TNS (ns)
     - hold (ps)
     - skew, all leaves (ps)
   * - T11 (run 7a)
     - as committed at the start
     - -1,128
     - -478
     - -61.2
     - -78
     - 209
   * - T12
     - regions released right after global placement (29d5de4)
     - -34.2
     - -144
     - -11.4
     - -34
     - 171
   * - T13
     - slice L9, band of port buffers, scan-enable slew, SRAM clock buffers, FF hold repair, 19 bump columns
     - +37.7
     - -88
     - -4.8
     - -45
     - 123
   * - T14
     - a buffer at every other port, hold buffers behind the south port buffers (2b87320)
     - -14.4
     - -92
     - -3.0
     - -21
     - 53
   * - T15
     - invalidation port RTL (149f139)
     - +20.9
     - -158
     - -10.8
     - -5
     - 60
   * - T16
     - transport flops in the strip above their own slice (b6cb09d)
     - +36.5
     - -63
     - -6.0
     - -26
     - 53
   * - T17
     - tree at a 65 ps skew limit, hold repair to 0 ps (bb17f76)
     - +36.5
     - -39
     - -2.8
     - -27
     - 57

T12: the regions held the buffers out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placed top of T11 missed by 1,128 ps, and its worst path ran from a transport flop over the strip to the west
column, down to y = 11 um and back up to slice 0's fill pin through 25 buffers. The legalizer keeps every cell that
is not in a group out of the group's region, and the regions of the strip, the register port and the invalidation
port were still standing through placement repair, so repair's buffers on the nets of those flops were thrown out
of the strip. With the regions released right after global placement, as the slice already did, the same netlist
placed at -34.2 ps with 35,610 cells instead of 41,094 and 7.1% SLVT instead of 21.3%.

T13 and T14: port buffers, slews and hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T13 took the new slice views (L9) and the fixes for what sign-off run 10 had found: a band of four cell rows under
the slices with a BUFx2 for each of the 1,384 south pins, repair_design with the scan enable's case analysis lifted,
a buffer of its own for each SRAM clock pin (a 25 fF pin on a leaf net had made that leaf up to 100 ps late), hold
repair at SS and FF behind the tree, and 19 bump columns. Sign-off's slack, clocks and electrical checks on the
build of these scripts (routed -101 ps) then found 50 west and east ports with no buffer, hold misses on the
register inputs (-65 ps at SS, on port nets where no buffer could stand) and on the slices' header and retire inputs
(-50 ps at FF, 956 endpoints, whose nets were kept from repair), and 198 scan-enable pins still over the slew limit
after the clock and route steps. T14 buffers every port, lets hold buffers stand behind a south port buffer, and
lifts the case analysis in every step.

T15 and T16: the transport stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After T14 the worst paths were the invalidation inputs, which T15 mends in the RTL. In T15's placement the placer
drew all of slice 0's transport flops next to the walker column: its last fill stage stood at x = 275 um on average
and its walk register at 385 um, over slice 1, while slice 0's pins lie between 20 and 150 um, so the walk request
crossed 250 um on its first hop (-158 ps). One region over the whole strip gives the placer no reason to spread a
chain of registers, since any order along the line costs the same wire. T16 gives each slice's stage a region above
that slice alone, with the middle stages of slices 0 and 3 free, and every flop-to-flop path of the transport meets.

T17: the depth of the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

In T16 the top's flops stood about 860 ps behind the clock pin. Port budgets count from the register nearest the
mean arrival, and on a port path the 5% derates apply to the whole of both clock paths, so each port path lost
about 85 ps at SS, and hold at FF then called for hold buffers that took the rest of the setup margin at SS. The
walker region's tree was 10 to 15 levels deep, and its log said that 55 ps of the 30 ps skew limit were kept back
for routing and that about 65 ps would leave room. At 65 ps the flops stand about 735 ps behind the pin, and the
invalidation data inputs and the slices' header inputs gain about 45 ps. At 65 ps with a 10 ps hold margin, the hold
buffers on the fence control's sum paths grew to 220 ps and their setup missed by 110 ps, so hold repair aims at
0 ps. T17 misses setup only on the invalidation data inputs (-39 ps, behind three or four hold buffers each) and
hold at SS only on header and tag inputs of the slices (-27 ps).

Tried and not taken
~~~~~~~~~~~~~~~~~~~

- Clock nets on M4 and M5 alone (on T13): the routed branch means came within 19 ps, against 58 ps, but the estimated
  latency rose, the balance added delay to every branch, and setup fell to -170 ps.
- A copy of each clock gate for every cluster of its flops within 60 um (241 copies): the gated trees fell to 110 ps,
  but the walker region's tree grew from 416 to 606 ps and setup fell to -201 ps. Fifteen copies at 150 um did the
  same (walker tree 610 ps).
- Sink clusters of 64 within 60 um, or a slew aim of 60 ps, with buffers at most 80 um apart: -144 and -134 ps.
- The invalidation flops as a clock branch of their own, with clocks on M4 and M5: -129 ps.
- The ECO's clock balance on T13: branch means within 21 ps and hold +20 ps at SS, but setup -92 ps and TNS -11.3 ns,
  because the slices' registers then came before the top's.
- Delay buffers per branch at each branch's own learned delay: the walker still overshot, since a delay buffer in
  front of its tap adds more than the first one suggests.

What is left is the tree's latency. Its floor is set by the slices (about 445 ps to their pins plus 285 ps inside)
and by the far east column, about 800 um of trunk from the west edge. A trunk on M7 and shallower region trees are the
next steps; the invalidation data inputs would then need no more than one hold buffer.

Four banks, the tree and the port paths (T18 to T24)
----------------------------------------------------

These runs were made in ``build/cyllene_p2pc`` at four threads from the committed scripts of the moment, on the
four-bank slice (layout runs L10 to L13 in ``slice_layout.rst``). Routed figures are the flow's timer after the
ECO; the sign-off figures are from ``--only slack`` runs of the sign-off command on the ECO database.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - ECO WNS (ps)
     - ECO hold (ps)
     - sign-off setup (ps)
     - sign-off hold (ps)
   * - T18
     - four banks (L10), fence control under the walker macros
     - -41
     - -32
     - not run
     - not run
   * - T19
     - rst_n tree, ECO with shift scenes of its own
     - -114
     - -120
     - -104
     - -33
   * - T20
     - designed trunk, M8 under the bumps, empty SRAM cells in the GDS, ECO at SS, TT and FF
     - -58
     - -12
     - -60
     - -13
   * - T21
     - slice L11 (south margin), SLVT port buffers, ECO hold buffers up to 2%
     - -0.7
     - +0.4
     - -2.9 (and -4.7 on the slices' minimum period)
     - -0.5
   * - T22
     - slice L12, ECO margins of 5 and 3 ps
     - -5.8
     - -18.7
     - +4.4
     - -21
   * - T23
     - slice L13, ECO hold buffers up to 3%
     - +6.8
     - +6.8
     - passes
     - passes
   * - T24
     - slice L14
     - -67 (scan_out[0])
     - -2.5
     - not run
     - not run
   * - T25
     - scan output buffers at their pins
     - -10
     - +1.2
     - -5.6
     - -8.2 (shift, FF)
   * - T26 to T29
     - ECO 10 ps past setup, 4% hold buffers, with test mode, then scan enable, held
     - -10 to -34
     - +1.2 to +1.8
     - not run
     - not run
   * - T30
     - ECO at SS alone
     - -7.5
     - +15.7 (SS)
     - not run
     - not run
   * - T31
     - scan output buffers BUFx4f
     - +12.5
     - +15.4 (SS)
     - +7.9
     - -20 (FF, 431 endpoints)
   * - T32
     - ECO at SS, TT and FF again
     - +9.0
     - +2.4
     - +6.5
     - +0.4

T18 moves the fence control into a region under the walker macros, about equally far from the four slices. Its
sum paths had missed by 22 ps in the 20 um east column (sign-off run 12). The clock step then read -163 ps on
rst_n: the net from the west pin to the invalidation port's reset synchronizer in the east column was a chain of
about 45 small buffers (load_slew, rebuffer and max_length cells of two repair rounds, about 35 ps each),
1.58 ns against the 1.418 ns bound. T19 builds rst_n as a tree of BUFx12f LVT cells at most 100 um apart along
the strip, with a branch down to each group of sinks, and keeps repair off it: 0.66 ns to the east column.

T19's ECO timed a shift scene of its own. There the timer passes no clock through a clock gate whose test enable
is held at 1, so the gated registers dropped out of the mean arrival that the port delays count from, and hold
repair padded the slices' inputs against a reference 100 ps off sign-off's. Sign-off then read setup -104 ps on
the header inputs and hold -33 ps, while the ECO's shift scene had claimed -120 ps. From T20 the ECO times SS, TT
and FF in func and repairs hold with the scan enable and test mode free, which covers the scan inputs' paths.

T20 takes the designed trunk (``plan.rst``, Clocking), the M8 straps under the bump rows and SRAMs left empty
in the GDS. Only 8 endpoints missed setup at sign-off, all verdict_ready inputs of the slices::

  verdict6_ready to u_slice3/verdict0_ready   -59.9 ps   reference register late 628 ps, slice pin early 236 ps
  verdict4_ready to u_slice2/verdict0_ready   -54.8 ps
  verdict1_ready to u_slice0/verdict1_ready   -12.6 ps

while the slice's own sign-off had only +17 ps there. The slice's flow repairs its south ports 70 ps past their
budgets from L11 on, and the band's port buffers are SLVT (the RVT BUFx2 took 23 to 30 ps against the 15 ps that
the slices' budgets allow). T21 then missed by 2.9 ps on one transport path and by 4.7 ps on the slices' minimum
period, which L12 mends in the slice. T22's ECO ran out of hold buffers at 2% (568 endpoints), and T23 allows 3%
(2,208 added): its sign-off slack and electrical checks pass.

T24 takes slice L14 (wires cut at 100 um at placement, for a slew miss in the slice's own sign-off). Its
scan_out[0] missed by 67 ps: chain 0 holds the lowest band of the top's flops, which ends in the walker column at
x = 273 um, and its output buffer stood next to that last flop and drove 350 um of wire to the west pin (589 ps
of slew). T25 puts the scan output buffers at their pins, so the long wire is the flop's net and gets repair's
buffers. Its sign-off then missed setup by 5.6 ps on inv_done_ready into the invalidation port, behind four
hold buffers, and hold by 1.3 to 8.2 ps on five port paths, while the ECO had stopped at its bound of hold
buffers (2,264).

T26 to T29 looked for where the ECO's hold buffers went. Every one of them ran out at its bound (3,021 at 4%),
with 434 to 440 endpoints at the start of hold repair, the worst -33 to -57 ps at the slices' header inputs and at
spare flops' SE pins, all of which sign-off finds met. Holding test mode (T27), and then also making the scan
enable's own paths false (T28), changed nothing, and neither did repairing hold with the scan enable held (T29):
the endpoints came from timing SS, TT and FF in one session, where the port delays' reference is one register
for all three corners, while sign-off times each corner in a session of its own. T30 repairs at SS alone (hold at
FF was repaired behind the tree): 478 hold buffers, hold +15.7 ps at SS, and -7.5 ps on scan_out[0], where the
output buffer, a BUFx2, took 62 ps of the 285 ps budget. T31 makes the scan output buffers BUFx4f.

The clock step's hold repair adds about 7,200 buffers, and repair of slew and length about 19,000 buffers on the
long nets of the strip and the walker column, so the top's own cells stay well above the 25,000 of the
specification.

Crosstalk cures and the A1 flag (T33 and T34)
---------------------------------------------

T33 is the top of T32's flow with the fenced flag's flop and its next-state module in A0 (for stepping A1), on
slice L15, with the ECO aiming 6 ps past hold. Its routed timing fell apart: setup -111 ps after the route and
-73 ps after the ECO, on walker-to-slice-3 transport paths and the register port's crossing, behind chains of
up to 20 BUFx2 buffers. The global-route log shows where they came from::

  [INFO RSZ-9972] Found 14587 net(s) into or over blocks that need sharper edges.
  [INFO RSZ-0038] Inserted 22003 buffers in 17586 nets.
  0 | ... | -651.904 | ... u_transport.g_slice[3].report[1][3]

The layout tool's repair cures nets into and over hardened blocks against crosstalk, which no sign-off limit
asks for. In T32 the setup repair that follows had taken 4,946 of those buffers out again; in T33 the same step
was taken back, and the repair ended at -169 ps. A trial of T33's global route with these cures off put 223
buffers and ended at +5.0 ps. T34 turns them off from the floorplan on (``tools/``):

==============================  ========  ========
figure (flow's timer, SS)       T33       T34
==============================  ========  ========
global route, after repair      -168.8    -17.8
routed                          -111.4    +8.4
after the ECO, setup            -73.1     +1.3
after the ECO, hold             -1.4      +4.9
ECO hold buffers                3,171     2,285
==============================  ========  ========

The A1 ECO on T34 took three NOR2 spares for the fenced flag's next state, with setup +7.8 ps and hold +13.8 ps
by the flow's timer.

Port skew and the balance buffers (T35 to T37)
----------------------------------------------

T34's sign-off runs of slack, clocks and electrical passed setup (+12.9 ps) and failed two checks: hold by up to
2.0 ps on register-port inputs, where the ECO had stopped at its bound of 4% (2,285 buffers, now that the
crosstalk cures no longer add 22,000 cells), and port skew at FF::

  fail port_skew/func/FF/clk: 0.044613 ns (at most 0.03545), u_reg_block.u_read_data.q[10]$_DFF_P_/CLK at
    0.4163, mean 0.3717; 3 of 108 port registers over

Port registers against the mean of all clk sinks (ps, from the sign-off run's own arrivals):

=========  ========================  =====  =====  =====
layout     register                  SS     TT     FF
=========  ========================  =====  =====  =====
T32        slice 0 fill stage q[0]   +31    +37    +41
T34        read data q[26]           +22    +32    +38
T34        slice 0 fill stage q[0]   -3     +10    +19
T35        read data q[26]           +38    +35    +36
T36        slice 0 fill stage q[0]   -5     +21    +39
=========  ========================  =====  =====  =====

The read data gate stood at one end of its 32 registers, which spread over 413 um from the register block to
the register port. T35 moved it to their centre (as well as a gate more than 100 um from a compact group, the
slice 0 fill gate's case in T32); T36 cut each gate's registers into runs of at most 100 um, each with a copy
of the gate. Neither cured it: T35 moved the late group to SS, and T36's twelve copies on the west tap made
the tree's target 36 ps later (609.5 against 573.6 ps) and left setup at -21 ps on the retire inputs of slice
3. Both were taken back, apart from the move of far gates of compact groups.

The pattern in the table is that registers late at FF are early or on time at SS. The balance step delays the
early branches with buffers of its own, and these were RVT, which slow down more than the LVT tree from FF to
SS. Balanced at SS, the walker's chain of such buffers, in front of 9,600 of the 11,300 sinks, left the mean
early at TT and FF, and every register of a branch without a chain late there. T37 makes the delay buffers LVT
(24.5 ps each at SS, against 32 for RVT), and the ECO's hold repair starts from 246 endpoints instead of 544 to
676, and ends within its bound (2,885 buffers at 5%). T37's detailed route also left one M2 short between two
signal nets in the north strip, which the route step now clears by routing the nets of any violation again
(0 violations after one round).

T38 and T39
-----------

T38 takes the func constraints' loads on the invalidation outputs only (the pattern ``inv_done_*`` had put
10 fF on the input ``inv_done_ready``, which hid 16 ps of hold that shift mode showed in T37) and sends a flop
that repair left beyond the spares' reach to its nearest group. Its sign-off (stopped once the fault was known)
missed hold by up to 4.2 ps on 42 ``reg_wdata`` inputs into the register port's host-held registers: their input
delays count from the reg_clk register that sign-off finds nearest the mean arrival at each corner, and the
host-held registers stand on leaves up to 19 ps apart at FF. T39 repairs hold on reg_clk in the ECO with 20 ps
more uncertainty (its setup has most of 4 ns to spare): setup +18.6 ps and hold +8.5 ps by the flow's timer,
2,908 hold buffers, and sign-off run 19 passed slack everywhere.


T40: scan chains end on the ungated tree
----------------------------------------

Sign-off's port registers on ``clk`` are the 108 registers that start or end a path to or from a port in
``func``. Among them are the last flops of the eight scan chains, which drive the ``scan_out`` ports through
their buffers. Sign-off run 19's timing reports show that its two late port registers were chain ends: the
chains had ended on ``u_reg_block.u_read_data.q[0]`` (chain 0) and ``q[14]`` (chain 3), the westmost flops of
their bands, which stand behind the read data gate with its 32 flops over 413 um (``q[26]``, named in the pending
row, is no port register: its arrival, 430.4 ps at FF, is as late, but no port path starts or ends on it). The
spare flops on ungated leaves of the west tree beside them arrived at the mean (385.7 against 386.1 ps at FF),
and a third chain end, on a gated flop of the register port's core-held stage, was 32.6 ps late at FF.

T40 ends each chain on its westmost flop of the ungated tree that is no synchronizer's first stage
(``flow/cyllene_p2pc/place.tcl``); every other flop keeps its place in the chain. The chains now end on
``u_reg_block.address[8]``, five spare flops, a report flop of slice 0's transport stage and, for chain 8,
``u_reg_port.settle_count``. The ends of chains 6 and 7, whose bands hold only gated flops west of x = 140 um,
lie 144 and 9 flops from the former ends, so those chains gain a wire of about 130 um each way on the scan path.
Placement up to the scan stitch is the same as T39's, and the layout took 4 minutes from placement to the ECO at
four threads.

==================================  ==============  ==============
figure                              T39             T40
==================================  ==============  ==============
ECO, setup by the flow's timer      +18.6 ps        +14.1 ps
ECO, hold by the flow's timer       +8.5 ps         +9.1 ps
ECO hold buffers                    2,908           2,858
router violations after the ECO     0               0
port skew on clk, SS / TT / FF      30.0 / 40.3 /   14.3 / 9.5 /
(sign-off)                          47.0 ps         9.6 ps
setup, hold (sign-off)              +29.6, +0.6 ps  +7.3, +3.1 ps
==================================  ==============  ==============

The sign-off figures of T40 come from a run of the slack, clocks and electrical checks alone, which passed all
three; the clocks check then found nothing under the pending row, which was taken out. The worst setup path of
T40 is the retire input ``retire4_tag[6]`` into slice 2 at SS. The top's own checks all pass on T40 (SLVT
14.99%, spares 1.63% with every flop within 20.0 um, scan flush, reset, flat timing at SS and FF in both modes),
and its A1 ECO takes three NOR2 spares again (setup +15.9 ps, hold +17.2 ps by the flow's timer), with a GDS that
differs from A0's on metal and via layers only.

T41: SRAM clock gates
---------------------

T41 is T40's flow on the RTL of release 1.2, with slice L16. Each of the walker's six SRAMs is clocked through a
clock gate in its wrapper. The clock step takes the gates off the clock while the trees are built, leaves their
nets out of the tree builder's, and then hangs each on the leaf net of the nearest flop of the ungated tree, at
its macro's clock pin, as an ICGx3 RVT where T40 had a BUFx4 RVT, so each macro is still clocked one gate's
delay (about 90 ps at SS) after the flops around it.

==================================  ================  ================  ================
figure                              T40               T41               T42
==================================  ================  ================  ================
placed WNS, ideal clocks            +32.3 ps          +10.3 ps          +10.3 ps
ECO, setup by the flow's timer      +14.1 ps          +17.0 ps          +10.4 ps
ECO, hold by the flow's timer       +9.1 ps           +4.3 ps           +8.8 ps
ECO hold buffers                    2,858             2,886             2,886 and 7
router violations after the ECO     0                 0                 0
cells after the ECO                 48,513            49,088            49,095
sign-off setup, hold                +7.3, +3.1 ps     +25.2, -3.1 ps    +13.4, +3.1 ps
A1 ECO gates                        3                 4                 4
A1 ECO setup, hold (flow's timer)   +15.9, +17.2 ps   +16.9, +14.2 ps   +8.8, +14.2 ps
==================================  ================  ================  ================

The sign-off figures are those of runs 32, 37 and 40 (``README.rst``). Run 37 read hold at FF 3.1 ps short from
``verdict2_ready`` into slice 1, and three more input ports up to 1.1 ps short, where the ECO's timer had read
+4.3 to +7.0 ps and its repair had left them (RSZ-0064). The two timers count the inputs' delays from the
register nearest the mean arrival of their own timing, which the ECO's picks with all three corners loaded and
sign-off's at each corner alone, and at FF the two differed by up to 7.4 ps on these paths. T42 is T41 with an
ECO that puts a BUFx2 LVT at the pin of each input-port endpoint that its timer reads within 10 ps of hold, where
setup at SS has at least 30 ps for it: seven endpoints. A first try at 12 ps buffered fifteen and took
``u_slice1/verdict1_ready`` from +29 to +8.7 ps of setup for hold that it did not need. Rebuilt from the
floorplan with the new settings, T41's placed and routed DEFs came out byte for byte the same.

The first A1 ECO on T41 stopped before it changed anything: synthesis and repair had joined the reset
synchronizer's terms in an AND2 of inverted copies, which the search for the reset tree did not follow (review
row V1). With that mended, its three gates came from three spare groups, each x1 NOR2 took about 100 ps into its
15 to 25 um wire, and setup missed by 24.6 ps at the fenced flag. Taking the last gate first, nearest the flop,
made it worse (-48.3 ps: the first gate then went 24 um north). The ECO now takes all its gates from the group 7 um
from the flop, two inverters, an AOI22 and a NOR2, so the event passes two gates on short wires. The top's own
checks pass on T41 (SLVT 15.35%, spares 1.65% with every flop within 19.8 um, scan flush, reset, flat timing at
SS and FF in both modes).

T43: the mended RTL of release 1.3
----------------------------------

T43 is T42's flow on the RTL of release 1.3 (design review, rows W1 to W3) with slice L17, whose outline is
0.108 um narrower and 0.270 um lower, so the die is 725.976 x 290.250 um and the channels between slices
11.772 um. Synthesis gave 27,954 cells (T42: 28,086). Its first ECO, T43a, was T42's: the flow's timer read
setup +12.4 ps and hold +8.9 ps, but sign-off (run 46) read ten invalidation inputs into ``u_inv_port`` from 0.4
ps short to 1.5 ps over, and ``retire6_tag[2]`` into slice 3 at +1.1 ps::

  fail setup/func/SS: -0.000423 ns (at least 0), inv_data[9] to u_inv_port.u_command.q[1]$_DFF_P_/D;
       1 of 26068 endpoints miss, by 0.000423 ns in all

The path is the port buffer and seven hold buffers of the ECO's hold repair, 176 ps in all, which had padded it
to the limit of setup that its own timer saw. Sign-off counts the inputs' delays from the register nearest the
mean arrival at SS alone (a walker range register at 584 ps), the ECO's timer from the register that is nearest
at all three corners together (a walker queue register), and on these endpoints the two read setup at least
12.8 ps apart. T43's ECO therefore pads the data inputs with their maximum delays 20 ps later than the constraints,
and puts the constraints back behind it. It left 21 input endpoints within its 10 ps margin of hold without a
buffer, since their setup had no room for one, and sign-off read them all met (run 49).

==================================  ================  ================  ================
figure                              T42               T43a              T43
==================================  ================  ================  ================
placed WNS, ideal clocks            +10.3 ps          +39.6 ps          +39.6 ps
ECO, setup by the flow's timer      +10.4 ps          +12.4 ps          +7.4 ps
ECO, hold by the flow's timer       +8.8 ps           +8.9 ps           +1.9 ps
ECO hold buffers                    2,886 and 7       2,887 and 7       2,887 and 23
router violations after the ECO     0                 0                 0
cells after the ECO (no fillers)    49,095            49,147            49,163
sign-off setup, hold                +13.4, +3.1 ps    -0.4 ps, not run  +15.0, +4.6 ps
A1 ECO gates                        4                 4                 4
A1 ECO setup, hold (flow's timer)   +8.8, +14.2 ps    -0.6, +15.5 ps    +12.4, +15.2 ps
==================================  ================  ================  ================

The sign-off figures of T43 are those of the record runs 49 and 50 (``README.rst``), which read setup +15.0 ps
and hold +4.6 ps at A0 and A1. The cell counts of T43a and T43 leave out fillers, decaps and taps.
