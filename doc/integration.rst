Cyllene-P2PC integration guide
==============================

Cyllene-P2PC is the peer-to-peer permission checker of a GPU-fabric PCIe 6.0 switch. Each of the switch's
eight GPU-facing ports hands it the header of every request, and the checker answers with a verdict: direct to
a peer port when a cached range of the requester covers the request with the right permit, or upstream. It runs
at 1.41 GHz (709 ps) in ASAP7. The chip places the top level ``cyllene_p2pc``, which holds the walker, the
fence control, the register block and the statistics next to four copies of the hardened partition
``p2pc_slice``, one per pair of ports. The slice is closed on its own and enters the top as a block with its
own abstract, timing views and GDS.

The behaviour at the ports is specified in the Cyllene-P2PC interface, and the reasons for the floorplan,
clocking and budgets are in the Cyllene-P2PC design plan. Unless a table says otherwise, geometry in this guide
is read from the databases that ``make handoff`` reads at the time of writing: the top's final DEF of top layout
run T43 and the slice's routed DEF of slice layout run L17, the layouts of release 1.3. The table of targets and
measured results in the project README is the table of record.


Outline and placement
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - ``cyllene_p2pc``
     - ``p2pc_slice``
   * - die
     - 725.976 x 290.250 um (210,715 um2, 2.50:1)
     - 119.124 x 260.010 um (30,973 um2)
   * - core
     - x 1.08 to 724.896 um, y 1.08 to 289.17 um (208,524 um2)
     - x 0 to 119.124 um, y 1.08 to 258.93 um (30,716 um2)
   * - area goal
     - die at most 225,000 um2
     - die at most 33,500 um2
   * - signal routing
     - up to M7 (clock nets on M5 and up, the trunk on M6 and M7)
     - up to M6
   * - power layers
     - M1 and M2 rails, M5, M6 and M7 straps, M8 and M9 mesh
     - M1 and M2 rails, M5 and M6 straps
   * - supply pins
     - ``VDD`` and ``VSS`` on M9, 36 straps each
     - ``VDD`` and ``VSS`` on M6 (144 straps each) and on the M1 and M2 rails
   * - signal pins
     - 1,599 (1,492 on the south edge on M5, 107 on the west edge on M4)
     - 763 on M5 (346 on the south edge, 417 on the north edge)
   * - macros
     - four ``p2pc_slice``, two ``fakeram7_2048x39``, four ``fakeram7_256x256``
     - eight ``fakeram7_64x256``

The slices stand in one row along the south edge, all in orientation R0, so that their south pins keep
ascending order and sit directly above the matching top pins. The few microns between a top pin and its slice
pin hold one SLVT ``BUFx2`` port buffer in a band of four cell rows under the slices. The strip above the
slices, 24.84 um high up to the core edge, carries the clock trunk, the ``rst_n`` tree and the transport register
stages between the walker column and the slices.

.. list-table::
   :header-rows: 1
   :widths: 30 24 14 32

   * - region, west to east
     - origin (um)
     - orientation
     - x span (um)
   * - west column: register port, clock and reset entry, scan pins
     -
     -
     - 0 to 20.736
   * - ``u_slice0``
     - (20.736, 4.320)
     - R0
     - 20.736 to 139.860
   * - channel, wires only
     -
     -
     - 11.772 wide
   * - ``u_slice1``
     - (151.632, 4.320)
     - R0
     - 151.632 to 270.756
   * - walker column: walker, SRAMs, register block, statistics, fence control
     -
     -
     - 270.756 to 454.032
   * - ``u_slice2``
     - (454.032, 4.320)
     - R0
     - 454.032 to 573.156
   * - channel, wires only
     -
     -
     - 11.772 wide
   * - ``u_slice3``
     - (584.928, 4.320)
     - R0
     - 584.928 to 704.052
   * - east column: invalidation pins and the invalidation port
     -
     -
     - 704.052 to 725.976

A slice pin lies at the slice's origin plus its own position, so ``hdr0_valid`` at x = 1.980 um in the slice
is at x = 22.716 um at the top. Orientations are given as R0 and MY, which DEF writes as N and FN.

Macros
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 16 18 16

   * - instance
     - master
     - size (um)
     - origin (um)
     - orientation
   * - ``u_walker.g_index[0].u_sram.u_macro``
     - ``fakeram7_2048x39``
     - 20.33 x 166.6
     - (272.984, 95.760)
     - MY
   * - ``u_walker.g_index[1].u_sram.u_macro``
     - ``fakeram7_2048x39``
     - 20.33 x 166.6
     - (431.974, 95.760)
     - R0
   * - ``u_walker.g_range[0]`` and ``[1]``
     - ``fakeram7_256x256``
     - 33.25 x 84.0
     - (313.314, 178.368) and (313.314, 93.264)
     - MY
   * - ``u_walker.g_range[2]`` and ``[3]``
     - ``fakeram7_256x256``
     - 33.25 x 84.0
     - (378.724, 178.368) and (378.724, 93.264)
     - R0
   * - slice, banks 0 and 1 (two each)
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - x = 0, y = 41.616, 89.472, 137.376, 185.232
     - MY
   * - slice, banks 2 and 3 (two each)
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - x = 85.874, same rows
     - R0

The walker's six macros hang from the strip with their pins facing the middle of the column. In the slice the
two macro columns stand against the west and east edges with their pins facing the centre, where the bank
pipelines sit. Slice positions are in the slice's own coordinates. The kit has only abstracts and typical-only
Liberty for these SRAMs, so their cells are empty in the GDS and every timing figure that passes through them is
an estimate.

Layers
~~~~~~

The slice routes its signals on M6 and below, and its abstract obstructs M1 to M6 over its whole outline. The
top routes signals on M2 to M7, so over a slice it has only M7 for signals, between its own M7 power straps,
which run north to south and join the slice's M6 supply pins wherever they cross. M8 and M9 carry only the top's
power mesh, and the top's supply pins are its M9 straps. The block draws nothing above M9. The bump pads belong
to the chip (see Power). Chip wiring across the block on M8 or M9 was not analysed, so we assume that no chip
signal crosses it.


Pins
----

Every functional bus is on the south edge, in the order of the switch's header-processing block: slices 0 to 3
from west to east, and within each slice port 2s and then port 2s+1. The register port, clocks, resets and scan
pins are on the west edge. The tables give each group with its first and last pin centre, measured along the
edge (x on the south edge, y on the west edge), from ``scripts/pin_order.py`` run on the T43 and L17 DEFs.
Compared with the tables of release 1.2, every group holds the same pins in the same order, with bit 0 first, so
no pin changed order. The listed centres moved by at most 0.720 um at the top and 0.144 um in the slice,
following the small change of outline.

.. list-table:: Top level, south edge (west to east), then west edge (south to north)
   :header-rows: 1
   :widths: 40 9 9 8 17 17

   * - group
     - pins
     - edge
     - layer
     - first (um)
     - last (um)
   * - port 0 (``hdr0``, ``retire0``, ``verdict0``)
     - 173
     - south
     - M5
     - 22.716
     - 80.124
   * - port 1
     - 173
     - south
     - M5
     - 80.460
     - 137.868
   * - port 2
     - 173
     - south
     - M5
     - 153.612
     - 211.020
   * - port 3
     - 173
     - south
     - M5
     - 211.356
     - 268.764
   * - port 4
     - 173
     - south
     - M5
     - 456.012
     - 513.420
   * - port 5
     - 173
     - south
     - M5
     - 513.756
     - 571.164
   * - port 6
     - 173
     - south
     - M5
     - 586.908
     - 644.316
   * - port 7
     - 173
     - south
     - M5
     - 644.652
     - 702.060
   * - ``inv_valid``, ``inv_data[95:0]``
     - 97
     - south
     - M5
     - 706.908
     - 721.260
   * - ``inv_ready``, ``inv_done_valid``, ``inv_done_id[7:0]``, ``inv_done_ready``
     - 11
     - south
     - M5
     - 721.404
     - 722.892
   * - ``reg_req``, ``reg_write``
     - 2
     - west
     - M4
     - 144.348
     - 145.692
   * - ``reg_addr[15:0]``
     - 16
     - west
     - M4
     - 147.036
     - 167.244
   * - ``reg_wdata[31:0]``
     - 32
     - west
     - M4
     - 168.588
     - 210.348
   * - ``reg_ack``
     - 1
     - west
     - M4
     - 211.692
     - 211.692
   * - ``reg_rdata[31:0]``
     - 32
     - west
     - M4
     - 213.036
     - 254.844
   * - ``reg_clk``, ``reg_rst_n``
     - 2
     - west
     - M4
     - 256.188
     - 257.532
   * - ``clk``, ``rst_n``
     - 2
     - west
     - M4
     - 258.876
     - 260.220
   * - ``test_mode``, ``scan_en``
     - 2
     - west
     - M4
     - 261.564
     - 262.908
   * - ``scan_in[8:0]``
     - 9
     - west
     - M4
     - 264.252
     - 275.052
   * - ``scan_out[8:0]``
     - 9
     - west
     - M4
     - 276.396
     - 287.148

Within a port the pins follow the same order at every level, with bit 0 first in every bus. Port 0 of the top
and of the slice shows it. The south pins stand 0.336 um apart (seven M5 tracks), the invalidation pins about
0.15 um and the west pins 1.344 um.

.. list-table:: Order within a port, port 0
   :header-rows: 1
   :widths: 34 10 28 28

   * - group
     - pins
     - top x (um)
     - slice x (um)
   * - ``hdr0_valid``
     - 1
     - 22.716
     - 1.980
   * - ``hdr0_data[127:0]``
     - 128
     - 23.052 to 65.436
     - 2.316 to 44.700
   * - ``hdr0_tag[7:0]``
     - 8
     - 65.772 to 68.124
     - 45.036 to 47.388
   * - ``hdr0_ready``
     - 1
     - 68.460
     - 47.724
   * - ``retire0_valid``
     - 1
     - 68.796
     - 48.060
   * - ``retire0_tag[7:0]``
     - 8
     - 69.132 to 71.436
     - 48.396 to 50.700
   * - ``verdict0_valid``
     - 1
     - 71.772
     - 51.036
   * - ``verdict0_data[23:0]``
     - 24
     - 72.108 to 79.788
     - 51.372 to 59.052
   * - ``verdict0_ready``
     - 1
     - 80.124
     - 59.388

The slice has ports 0 and 1 on its south edge (173 pins each, x 1.980 to 59.388 um and 59.724 to 117.132 um)
and every pin that faces the top's logic on its north edge, under the strip.

.. list-table:: Slice, north edge (west to east)
   :header-rows: 1
   :widths: 46 10 22 22

   * - group
     - pins
     - first (um)
     - last (um)
   * - ``walk_valid``, ``walk_data[124:0]``
     - 126
     - 1.980
     - 29.196
   * - ``fill_valid``, ``fill_data[133:0]``
     - 135
     - 29.388
     - 58.572
   * - ``clk``
     - 1
     - 59.580
     - 59.580
   * - ``fence_start``, ``fence_lift``, ``fence_data[119:0]``
     - 122
     - 60.540
     - 104.988
   * - ``fence_done``
     - 1
     - 105.372
     - 105.372
   * - ``events0[4:0]``, ``events1[4:0]``
     - 10
     - 105.756
     - 109.068
   * - ``stray_retire0``, ``stray_retire1``
     - 2
     - 109.404
     - 109.788
   * - ``check_enable``
     - 1
     - 110.124
     - 110.124
   * - ``rst_n``
     - 1
     - 110.508
     - 110.508
   * - ``scan_en``, ``test_mode``
     - 2
     - 110.892
     - 111.228
   * - ``scan_in[7:0]``
     - 8
     - 111.612
     - 114.204
   * - ``scan_out[7:0]``
     - 8
     - 114.540
     - 117.132

The full list, pin by pin with direction, edge, layer and centre, is the pin-order view that ``make handoff``
writes for each level and stepping (see Hand-off views). It is not repeated here. Pins and pin order are frozen
for stepping A1, so both steppings have the same list.


Clocks, resets and synchronizers
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 16 14 30

   * - clock
     - pin
     - period in ``func``
     - in ``shift``
     - use
   * - ``clk``
     - top west edge, M4, y = 258.876 um. Slice north edge, x = 59.580 um
     - 709 ps
     - 10 ns
     - every functional port except the register port, at both levels
   * - ``reg_clk``
     - top west edge, M4, y = 256.188 um
     - 4.0 ns
     - 10 ns
     - register port and scan chain 8, asynchronous to ``clk``

Both clocks carry 21 ps of setup and 8 ps of hold uncertainty in both modes. ``clk`` runs from its west pin as
a trunk of SLVT buffers along the north strip to the die centre, and from there at equal length to the four
slice clock pins and to the top's own regions. The top's leaves are balanced against the slice's insertion
delay, which the slice's Liberty view states as its clock tree path. The slice clock pins stand about 260 ps
behind the top's ``clk`` pin, and the top's registers about 530 ps (top layout run T20, the Cyllene-P2PC design
plan, Clocking). Inside the routed slice of L17 the register clocks arrive 255.5 to 291.3 ps after its clock pin
(mean 270.5 ps, skew 35.9 ps at SS, from the layout flow's report), and the SRAM clock pins 283.3 to 292.2 ps. ``reg_clk`` has a small tree of its own in the
west column, and no latency figure is recorded for it.

Every SRAM is clocked through a clock gate at its clock pin, which opens only in cycles that read or write it
(the Cyllene-P2PC design plan, SRAM clock gates). The gates' clock pins hang on the register tree, so a slice's
macros are clocked with the flops around them and the top's one gate's delay after their nearest flop.
``scan_en`` opens every gate, so in ``shift`` each macro is clocked every shift cycle. The gates' setup and hold
are timed like every other gate's, and the sign-off's timing reports them among the register paths.

Every port budget counts from the mean clock arrival at the port registers, not from the pin, so the tree's
insertion delay does not use up the budget. The budgets therefore assume that the neighbouring blocks'
registers are clocked at that mean arrival, about 530 ps after the edge at our ``clk`` pin in T20, and the chip's
clock tree is balanced to it. The port registers must stand within 35.45 ps (5% of the period) of the mean,
which sign-off checks as port skew. In release 1.3 the slice's port registers stand within 14.0 ps of it (sign-off
run 55), and the top's within 30.2 ps at SS, 20.8 ps at TT and 23.4 ps at FF (run 56).

Resets
~~~~~~

``rst_n`` and ``reg_rst_n`` are active low, asserted asynchronously and released through a two-stage
synchronizer in their own domain. Each slice and the invalidation port have their own synchronizer for
``rst_n``. The flops take the synchronized reset through D, because the kit's scan flops have no reset pin, so
the domain's clock must run while its reset is asserted. The reset pins are bounded by a maximum delay of
1,418 ps (two ``clk`` periods) to every synchronizer, without clock latency,
and the slice keeps 709 ps of that from its own pin. Hold is not checked on them, and their release has no
budget at the pin.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - reset
     - clears
     - minimum length
   * - ``rst_n``
     - every slice, the walker, the fence control and the registers (``CONTROL.enable`` is 0 afterwards). The
       index and range tables are kept
     - until the switch has retired or discarded every direct request issued before the reset, and at least 4
       ``clk`` cycles and 4 ``reg_clk`` cycles
   * - ``reg_rst_n``
     - the ``reg_clk`` side of the register port
     - at least 4 ``reg_clk`` cycles plus 4 ``clk`` cycles

``rst_n`` takes effect at one of the first three ``clk`` edges after its assertion at the pin, because it
crosses the die in up to two cycles. While a reset lasts, no port accepts a transfer. ``hdrN_ready`` and
``inv_ready`` are 1 within 8 ``clk`` cycles after the release of ``rst_n``. Both resets may be asserted together,
each for its own minimum length. The full rules are in the Cyllene-P2PC interface, Resets.

Synchronizers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - crossing
     - cells
     - constraint
   * - release of ``rst_n``
     - ``p2pc_reset_sync`` in the top's ``clk`` domain, in each slice and in the invalidation port
     - maximum delay from the pin (above)
   * - release of ``reg_rst_n``
     - ``p2pc_reset_sync`` in the ``reg_clk`` domain
     - maximum delay from the pin (above)
   * - register request and acknowledge levels
     - ``p2pc_sync``, two flops, one for each direction
     - 709 ps maximum delay between the clocks in both directions, without clock latency, no hold check
   * - register address, write data and read data
     - none, held stable while the qualifying level crosses
     - as above

The ``clk`` side takes the held fields when it first sees the request level and uses them only if the level is
still up four cycles later. In mode ``shift``, ``test_mode`` bypasses the reset synchronizers.


Port budgets
------------

Every input and output delay counts from the mean clock arrival at the port registers of its clock. The
constraints take that reference from the sign-off command's SDC helper ``at_mean_arrival``, which the delivered
SDC files source. A chip flow without that helper must replace the reference by the mean port-register arrival
that it measures on the block. Minimum delays are 0 everywhere, so hold is checked with data at the mean edge.
Every input is driven by ``BUFx2_ASAP7_75t_R`` (pin Y) in both modes.

.. list-table:: Top level
   :header-rows: 1
   :widths: 40 8 12 13 13 14

   * - ports
     - dir
     - reference
     - ``func`` max
     - ``shift`` max
     - load
   * - ``hdrN_valid``, ``hdrN_data``, ``hdrN_tag``, ``verdictN_ready``
     - in
     - ``clk``
     - 250 ps
     - 3 ns
     -
   * - ``hdrN_ready``, ``verdictN_valid``, ``verdictN_data``
     - out
     - ``clk``
     - 285 ps
     - 3 ns
     - 4 fF (``shift`` 10 fF)
   * - ``retireN_valid``, ``retireN_tag``
     - in
     - ``clk``
     - 355 ps
     - 3 ns
     -
   * - ``inv_valid``, ``inv_data``, ``inv_done_ready``
     - in
     - ``clk``
     - 390 ps
     - 3 ns
     -
   * - ``inv_ready``, ``inv_done_valid``, ``inv_done_id``
     - out
     - ``clk``
     - 390 ps
     - 3 ns
     - 10 fF
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - ``reg_clk``
     - 1.6 ns
     - 3 ns
     -
   * - ``reg_ack``, ``reg_rdata``
     - out
     - ``reg_clk``
     - 1.6 ns
     - 3 ns
     - 10 fF
   * - ``scan_in[7:0]``, ``scan_en``, ``test_mode``
     - in
     - ``clk``
     - 250 ps
     - 3 ns
     -
   * - ``scan_out[7:0]``
     - out
     - ``clk``
     - 285 ps
     - 3 ns
     - 10 fF
   * - ``scan_in[8]``
     - in
     - ``reg_clk``
     - 250 ps
     - 3 ns
     -
   * - ``scan_out[8]``
     - out
     - ``reg_clk``
     - 285 ps
     - 3 ns
     - 10 fF
   * - ``rst_n``, ``reg_rst_n``
     - in
     - none in ``func``
     - 1,418 ps maximum delay
     - 3 ns (``reg_rst_n`` on ``reg_clk``)
     -

In ``func``, case analysis holds ``scan_en`` and ``test_mode`` at 0, and the scan inputs and outputs are still
timed against their ``func`` budgets, because the kit's scan flops check their scan input in every mode. In
``shift`` every port counts from the tester's clock of its domain (``reg_clk`` for the register port,
``reg_rst_n`` and chain 8, ``clk`` for all others), and every output is loaded with 10 fF.

.. list-table:: Slice
   :header-rows: 1
   :widths: 44 8 16 16 16

   * - ports
     - dir
     - ``func`` max
     - ``shift`` max
     - load
   * - ``hdrN_valid``, ``hdrN_data``, ``hdrN_tag``, ``verdictN_ready``
     - in
     - 265 ps
     - 3 ns
     -
   * - ``hdrN_ready``, ``verdictN_valid``, ``verdictN_data``
     - out
     - 300 ps
     - 3 ns
     - 4 fF (``shift`` 10 fF)
   * - ``retireN_valid``, ``retireN_tag``
     - in
     - 370 ps
     - 3 ns
     -
   * - ``fill_valid``, ``fill_data``, ``fence_start``, ``fence_lift``, ``fence_data``, ``check_enable``
     - in
     - 400 ps
     - 3 ns
     -
   * - ``walk_valid``, ``walk_data``, ``fence_done``, ``events0``, ``events1``, ``stray_retire0``,
       ``stray_retire1``
     - out
     - 400 ps
     - 3 ns
     - 10 fF
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - in
     - 250 ps
     - 3 ns
     -
   * - ``scan_out``
     - out
     - 285 ps
     - 3 ns
     - 10 fF
   * - ``rst_n``
     - in
     - 709 ps maximum delay
     - 3 ns
     -

Every slice port is on ``clk``. The south budgets are the top's plus 15 ps for the port buffer and the wire
between the two pins. The north ports run from flop to flop between the slice and the top's transport stage, and
the top takes 400 ps of the 688 ps left after uncertainty, because its wire from the strip is the longer one
(the Cyllene-P2PC design plan, Port budgets). The slice's layout flow repairs its south ports 70 ps past these
budgets, to leave room for the top's clock derates, but its sign-off and its timing views carry the budgets as
listed.


Power
-----

The block has one supply, ``VDD`` and ``VSS``, with no power domains or switches. The grid is built in layers,
and each level's supply pins are its top straps.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - layer
     - slice
     - top level
   * - M1, M2
     - rails on the cell rows, 0.018 um at 0.54 um
     - the same in the top's own rows
   * - M5
     - 0.12 um at 5.4 um. The SRAMs' M4 supply pins connect to it
     - the same in the top's own areas
   * - M6
     - 0.288 um at 5.4 um, the supply pins
     - the same in the top's own areas
   * - M7
     -
     - 0.544 um VDD and VSS pairs at 10.8 um over the whole die, joined to the slices' M6 pins
   * - M8
     -
     - 2.0 um pairs at 10 um (a quarter of the bump pitch), lined up with the bump rows
   * - M9
     -
     - 1.6 um pairs at 20 um, under each bump column and halfway between, the supply pins

The grid expects a bump array on M9 that the chip provides: 18 columns and 7 rows (126 bumps, 63 ``VDD`` and 63
``VSS``) at a 40 um pitch with 16 um pads, ``VDD`` and ``VSS`` alternating in both directions and centred on the
die, with as many columns and rows as leave at most 35 um between a die edge and the outer bumps. In T43 the
bump centres run from x = 22.988 to 702.988 um and from y = 25.125 to 265.125 um. Sign-off feeds each bump as
three points on its M9 strap, at the pad's centre and 6 um above and below it. A different bump pattern changes
the top's IR drop, which would have to be analysed again.

The figures below are those of sustained traffic: sign-off takes power over the workload's sustained phase, 2,100
cycles in which every one of the eight lanes is offered a header each cycle, with requesters spread evenly and
about 95% of the checked headers hitting (4.3% walked). The window contains the 1,500-cycle throughput window.
Power is at TT with activity from a simulation without cell delays, so glitch power is left out. Every SRAM
counts twice over, with the energy that its model gives its clock pin at every edge and with the specification's
figure added on top (3.5 mW per 64x256, 6 mW per 256x256 and 5 mW per 2048x39), so all power and IR figures
here are estimates that lean high. Each SRAM is clocked only in cycles that its clock gate opens (the Cyllene-P2PC
design plan, SRAM clock gates), so its model's clock-pin energy counts only in those cycles: a bank's gates open
in 50.9% of the sustained cycles.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - power (mW)
     - slice
     - top level
     - note
   * - clock network
     - 7.1
     - 5.3
     - the top's own, without the slices; the slice's 0.1 mW SRAM gates within it
   * - sequential cells
     - 13.1
     - 4.4
     -
   * - combinational cells
     - 4.8
     - 2.2
     -
   * - SRAMs
     - 44.6
     - 42.2
     - slice 28.0 and top 34.0 of it from the specification's figures, the rest from the models
   * - slices
     -
     - 278.5
     - 4 x 69.6
   * - total
     - 69.6
     - 332.5
     - leakage, 1.2 and 1.0, is counted within the rows above
   * - total in release 1.1, without SRAM clock gates
     - 84.4
     - 407.1
     - the models' clock-pin energy at every edge (31.5 mW a slice, 23.6 mW in the walker)

In release 1.3 the slice draws 69.34 mW, with 7.3 mW in its clock network, 12.9 mW in sequential and 4.6 mW in
combinational cells and 44.6 mW in its SRAMs, and its worst static drop is 0.54% on ``VDD`` (3.75 mV, sign-off run
55, L17); the die draws 331.32 mW and the top's worst drop is 1.39% on ``VDD`` (9.75 mV, run 56, T43), 1.93% in
all. The table's figures are those of release 1.2's sign-off run 41 (L16) and the top's of run 42 (T42). Stepping
A1 draws 69.08 mW a slice (run 57) and 330.20 mW for the die (run 59, with a worst drop of 1.39%). At 0.7 V the die
draws 473.3 mA, 7.51 mA for each of the 63 ``VDD`` bumps on average. The bump currents of the top's static IR
analysis (``make bump-currents`` after run 56) range from 0.91 to 11.28 mA on ``VDD`` and from 1.72 to 11.16 mA on
``VSS``. The ``VDD`` bumps of the column at x = 584 um, over the channel between slices 2 and 3, carry the most,
and those over the walker column the least. The first-cut estimate was 257 mW for the die, about 6 mA a bump (the
Cyllene-P2PC design plan, Power grid).

The static IR-drop limit of 3% a rail is shared between the levels, because their drops add: 1% in the slice
from its M6 pins to the rails, and 2% at the top from the bumps to the slices' M6 pins. Both levels stay within
their shares at the sustained power, so the grid is the one of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 18 12 40 30

   * - level
     - limit
     - measured at the sustained power
     - run
   * - slice
     - 1%
     - 0.54% on ``VDD`` (3.75 mV), 0.52% on ``VSS``; 0.49% in release 1.2
     - sign-off run 55 (L17)
   * - top
     - 2%
     - 1.39% on ``VDD`` (9.75 mV), 1.36% on ``VSS``; 1.26% in release 1.2
     - sign-off run 56 (T43)
   * - sum
     - 3%
     - 1.93% (0.54% + 1.39%)
     - runs 55 and 56


Test
----

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 16 46

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
     - use
   * - ``func``
     - 0
     - 0
     - 709 ps and 4.0 ns
     - normal operation. Reset synchronizers in the reset paths
   * - ``shift``
     - 1
     - 1
     - both 10 ns
     - scan shift at 100 MHz. Every scan flop takes its scan input, every clock gate is open and the reset
       synchronizers are bypassed, so the tester drives both resets

The design has full scan with the kit's scan flops and clock gates, and ``scan_en`` is also the test enable of
every clock gate. Chains stay within one clock domain, and no chain ends on the first stage of a synchronizer.
At the top each chain ends on its westmost flop of the ungated clock tree, because its last flop drives the
``scan_out`` port and so counts among the port registers whose arrivals must stay within 35.45 ps of the mean;
a flop behind a clock gate arrives with its gate's branch (top layout run T40).

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - chains
     - ports
     - path and length
   * - top, 0 to 7
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - through slices 0, 1, 2 and 3 in turn, then the top's own ``clk`` flops. 7,996 to 8,001 flops a chain,
       about 80 us to shift at 10 ns
   * - top, 8
     - ``scan_in[8]``, ``scan_out[8]``
     - the ``reg_clk`` domain, 88 flops
   * - slice, 0 to 7
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 1,645 to 1,646 flops a chain

The chain lengths come from the project's scan flush check as the README gives them, which shifts a pattern
through every chain of each level's routed netlist (L17 and T43). The RTL ties ``scan_out`` to 0, and the layout flow stitches
the chains after placement, so the RTL and the synthesized netlist have no chains. In ``func`` the scan links
from one slice to the next are false paths, because ``scan_en`` at 0 keeps every scan input away from its
register. Equivalence is proved with ``scan_en`` held at 0.


Stepping A1
-----------

A0 and A1 are both delivered. A1 is a metal stepping with two changes, both seen at the ports (the Cyllene-P2PC
interface, Stepping A1). Every other rule of the interface holds in both steppings.

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - change
     - A0
     - A1
     - seen at
   * - lane arbitration of each bank
     - fixed priority, lane 0 (port 2s) over lane 1 (port 2s+1)
     - round-robin, one priority bit a bank, naming lane 0 after ``rst_n``
     - order and waiting time between the two ports of a slice
   * - ``STATUS[9]``
     - reads 0, writes ignored
     - sticky, set three cycles after each ``DEC_FENCED`` verdict transfer on any port, cleared by writing one
     - register port

Under incast, with both ports of a slice offering a header every cycle to one bank, A0 accepts a header on port
2s every cycle and none on port 2s+1 for as long as port 2s keeps offering. A1 accepts them in turn, so each
port has a header accepted every second cycle. The verdicts themselves do not depend on the arbitration. Sign-off
run 25 measured 1.739 headers a cycle a slice with the round-robin arbiters, against 1.783 in A0 (run 23).

A1 is built from the final A0 database of each level by an ECO script that wires spare cells with new metal. It
moves or changes no cell, and the clock tree, scan order, pins, pin order and outline stay as they are. At the
top the power mesh above M7 (V7, M8, V8 and M9) stays as well. Both state bits are flops in A0 already, each fed
by a next-state module that holds it at 0 (``p2pc_priority_next`` in each bank, ``p2pc_sticky_next`` at the top).
A1 cuts the module's output and drives the flop from spare gates. No spare flop is used.

- In the slice, 8 gates, an XOR2 and an AND2 for each of the four banks, with 19 nets routed again (slice layout
  run L17).
- At the top, 4 gates for the fenced flag, two inverters, an AOI22 and a NOR2 from the spare group beside its
  flop, with 9 nets routed again (top layout run T43).

Each level's ECO database is proved equivalent to the patched RTL (sign-off runs 57 and 59), and the XOR of
each level's A0 and A1 GDS shows differences on metal and via layers only (L17 and T43). The pins, their order and the port budgets are the same in both
steppings, and the same SDC files apply. The A1 top's sign-off configuration times it with the A0 slice's
abstract and Liberty, because the slice's change moves no pin. The hand-off still writes A1 views of the slice
of their own.

Spare cells
~~~~~~~~~~~

Spare groups of logic gates, scan flops and a tie cell make up about 1.5% of the instances at each level, and
every flop is within 25 um of a group. Spare flops sit on existing clock leaves and scan chains with their
inputs tied. The spare-cell map of each level and stepping lists every group and cell with its master, location,
and whether it is free or used, with what it drives and takes. The figures below are those of the maps that
``make handoff`` wrote from the L17 and T43 databases of release 1.3 and their A1 ECOs, in the release clone.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 36 30

   * - level
     - groups
     - cells
     - taken by A1
     - groups used
   * - slice (L17)
     - 39
     - 975
     - 4 ``XOR2x1``, 4 ``AND2x2``
     - 15 and 32
   * - top (T43)
     - 88
     - 704
     - 2 ``INVx1``, an ``AOI22x1`` and a ``NOR2x1``
     - 36

The map follows buffers and inverter pairs on the scan links that run through spare flops. Neither level's A0
map lists a spare cell as used. After A1, 967 of the slice's 975 cells and 700 of the top's 704 are free. The
own spare check counts one cell more a group (1,014 in the slice, 792 at the top), since it also counts each
group's tie cell.


Hand-off views
--------------

``make handoff`` writes the views of both steppings of both levels from their final databases and rebuilds
none of them, so that a hand-off never carries a layout that sign-off has not seen. It fails for a stepping that
is not built. The views go to ``build/handoff/LEVEL/STEPPING/`` (``a0`` or ``a1``), each folder with a manifest
of SHA-256 sums and the database it came from. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - view
     - files
     - note
   * - GDS
     - ``LEVEL.gds``
     - the top's holds the slice of the same stepping. SRAM cells are empty
   * - LEF
     - ``LEVEL.lef``
     - abstract, the top's from its SS session
   * - Liberty
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing views at SS, TT and FF
   * - netlist
     - ``LEVEL.v``
     - the final netlist with scan chains, spares and repair buffers
   * - SPEF
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - the slice's is one extraction under each corner's name, because the kit has one set of extraction rules
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - one per mode, as used by sign-off
   * - pin order
     - ``LEVEL.pins``
     - every signal pin in order with direction, edge, layer and centre, and the supply pins' shapes by layer
   * - spare map
     - ``LEVEL.spares.rst``
     - groups and cells, with what A1 took from A0

The XOR of each level's A0 and A1 GDS is written to ``build/handoff/xor/``.


Status
------

The README's table of targets against measured results is the table of record. Release 1.3 (commit dd252f5)
mends three defects of release 1.2 (the Cyllene-P2PC design review, rows W1 to W3). A clean checkout of it
rebuilt L17 and T43 byte for byte and judged each level and stepping with the release bars, under which an open
item fails.

.. list-table::
   :header-rows: 1
   :widths: 16 20 44 20

   * - level
     - state
     - figures
     - run
   * - slice, A0
     - signed off
     - SIGNOFF PASS with 28 checks, setup +26.0 ps and hold +7.1 ps over every mode and corner, 69.34 mW
     - sign-off run 55, layout L17
   * - slice, A1
     - signed off
     - SIGNOFF PASS with 29 checks, among them frozen, setup +26.0 ps and hold +6.9 ps, 69.08 mW
     - sign-off run 57, ECO of L17
   * - top, A0
     - signed off
     - SIGNOFF PASS with 29 checks, setup +15.0 ps and hold +4.6 ps over every mode and corner, port skew at
       most 30.2 ps, 331.32 mW
     - sign-off run 56, layout T43 with L17
   * - top, A1
     - signed off
     - SIGNOFF PASS with 30 checks, among them frozen, levels and equivalence with the patched RTL, setup
       +15.0 ps and hold +4.6 ps, port skew at most 30.2 ps, 330.20 mW
     - sign-off run 59, ECO of T43 with the A1 slice

Flat timing of the top with the slices' netlists meets setup and hold at SS and FF in both modes (T43 with L17, the
own checks after run 56). An earlier A1 run of the top (58) started before the slice's A1 run had ended and failed
levels and the record of power on that order alone. The project's own open items (mutants without a catching test,
the bank gates' superset enable, the estimates) are listed in the README.
