Top timing at placement
=======================

These runs took the RTL changes for the top's worst paths at placement through synthesis and placement of
both levels, with two threads. Figures are at SS in ``func`` with 5% derates, 21 ps uncertainty, ideal clocks
and placement-estimated wires. The SRAM paths rest on the typical-only views and are estimates there. The bar
is a placed WNS of -35 ps at each level.

The layout scripts changed while these runs were made (the top's floorplan and its register-port region were
committed between T1 and T2). So that the RTL could be judged on one flow, runs T3, T4 and T6 used a copy of the
scripts of commit 9c2d526, the flow that the baseline was placed with. T2 and T5 used the scripts as they
stood in the checkout.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - flow
     - slice WNS (ps)
     - top WNS (ps)
     - top TNS (ns)
     - top cells, registers
   * - base
     - fad3928
     - of fad3928
     - +15
     - -163
     - -5.04
     - 34,015, 10,371
   * - T1
     - walker compare split, counter and read pipelines, invalidation port, one transport stage
     - 9c2d526 and the checkout's edits of the day
     - +1
     - -210
     - -6.84
     - 36,117, 10,808
   * - T2
     - as T3
     - checkout, with the new top floorplan
     - +1
     - -986
     - -105.1
     - 37,342, 11,533
   * - T3
     - T1 with the transport stages, the fence register to the west slices, the fence control beside the port
       and the walker's one-hot round-robin
     - 9c2d526
     - -7
     - -313
     - -4.23
     -
   * - T4
     - T3 with the register port's extra registers, the fence control's registered reset and a two-cycle sum, the
       compare joined in halves
     - 9c2d526
     - -7
     - -217
     - -3.72
     - 35,859, 11,527
   * - T5
     - c025f2c (final)
     - checkout at 16:27
     - +11
     - -774
     - -85.3
     - 38,599, 11,608
   * - T6
     - c025f2c (final: the register block's own copy of the held access, the upper sum registered)
     - 9c2d526
     - -7
     - -319
     - -3.32
     - 36,361, 11,609

The slice met the bar in every run. Its worst path at T1 was the ingress window's bank compare (-37 ps), because
``bank_of`` took the fold modulo 5 as a deep divider. Adding the fold's two nibbles first gives the same bank
(16 is one more than a multiple of 5) with shallow logic, and the slice placed at +1 ps.

Cause and fix
-------------

At the baseline the worst top paths were logic that did not fit a cycle, and a few long trips across the die::

  u_walker.g_range[1].u_held.q[197] -> u_walker.select_covers[3]      -162.7  (15 gates, a ripple compare)
  u_walker.u_compare_op.q[26]       -> u_walker.u_select_origin.q[18] -161.9
  u_fence_control.fence_active      -> u_walker.u_response.q[5]       -143.6  (east column to the walker)
  u_transport up flop of slice 0    -> u_walker.u_probe.q[25]         -113    (queue bypass, round-robin)
  u_fence_control.state             -> u_reg_block.u_read_data.q[8]    -91
  u_reg_port.u_core_held.q[36]      -> u_stats.read_value[9]           -83    (40-way counter select)

We split the walker's range compare (halves and requester at the compare, the halves joined in the select
stage, no cycle added), let walk requests land in their queue before a one-hot round-robin, read the counters
through a registered select and one word a slice, and registered the register block's decode and read data.
The invalidation pins now feed a small port in the east column with its own reset synchronizer, and the fence
reaches the west slices through a register of its own. Slices 0 and 3 got a second stage for fills and fence,
and events, stray retires and ``fence_done`` got more stages. Five of the six paths above do not fail at T4 or
T6. The probe path went from -113 ps to -2 ps at T4 and -41 ps at T6, where the grant's fanout to the 75 probe
bits is now its limit.

What fails now is placement. Where a signal crosses 300 um or more through a chain of registers, the placer
puts the chain's registers together at one end, so the whole distance lands on one hop. At T6::

  u_fence_control.u_command.q[36]   -> u_fence_control.u_sum.q[40]    -323.4  (fence control spread out)
  u_slice2 events pin               -> u_transport.g_slice[2].report[1][3]  -193.9 (first flop near the walker)
  u_inv_port.busy                   -> u_fence_control.busy           -183.2
  u_slice1/scan_out[1]              -> u_slice2/scan_in[4]            -167.6  (pin to pin across the walker column)
  fence control                     -> u_transport.g_slice[0].g_stage[0].u_fence  -132.0
  u_core_reset.u_stage2             -> u_walker.standing               -101.5

The first flop after a slice pin (``report[1]``, ``walk_valid[1]``, ``u_walk``, ``done``) and the last before
one (``g_stage[1]`` of slices 0 and 3, ``g_stage[0]`` of slices 1 and 2) need a region above their own slice now
that the far slices have two stages. The invalidation port, fence control and west fence register
(``u_transport.u_west_fence``) need to stay in the east, and the register port's clk side
(``u_reg_port.u_core_held``, ``u_core_fields``, ``u_request_sync``, ``acknowledge_level``) between the west
column and the register block. The path from slice 1's ``scan_out`` to slice 2's ``scan_in`` runs pin to pin in
``func``, where the scan enable is 0, and is a matter of the slice's timing view or of the constraints.

T2 and T5 failed mostly on the register port crossing (-806 ps), the walk requests of slice 0 (-825 ps) and the
raw ``rst_n`` to slices 2 and 3 and to the invalidation port's synchronizer. The same checkout placed the
baseline RTL at -880 ps in another build, so these figures belong to the flow of the moment.

Behaviour and checks
--------------------

The walk round trip from B4 to the fill write, with an idle walker and bank, is now 18 cycles for slice 0 and
17 for slices 1 and 2 (limit 18), measured in the ``miss_fill`` test. The top unit testbench gives 11 cycles
between slice 0's pins and 10 for the others. The fence control ignores ``fence_done`` for 12 cycles instead of
8, because the round trip to slice 0 and back is about 9. ``STATUS[8]`` follows the command's transfers by three
cycles and ``inv_done_valid`` follows ``fence_lift`` by one.

``signoff run signoff/cyllene_p2pc.toml --only lock,design,bench`` passes every test run on the final RTL, and
so does the slice's. Both report only that the pending rows for ``test=core_reset`` and ``test=registers`` no
longer match a failure. The workload test in the simulator gave a throughput of 1.762 headers a slice and cycle
against 1.786 for the baseline RTL on the same testbench, the cost of the longer walk round trip. The unit
testbenches of the top and the lookup pass. ``make equivalence`` proved the placed netlists of T5 equivalent to
the RTL at both levels. Clock tree, routing and the other sign-off items were not run. The top's bar of -35 ps
is not met.
