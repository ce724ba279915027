Runs
====

Each row is a run that decided something. Placement figures are at SS in ``func`` with scan flops,
clock gates, 5% derates and 21 ps uncertainty, ideal clocks and placement-estimated wires. No level has
been clock-tree built at the top, routed or signed off yet, so overflow and DRC counts are not measured.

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

Bench
-----

``signoff run --only lock,design,bench`` on c829424 and later: 14 of 16 items at the top and 13 of 15 at
the slice pass; ``test=core_reset`` and ``test=registers`` fail on statistics counter reads (signoff/pending).
Figures: ``bench_hit_latency_cycles`` 7, ``bench_slice_throughput`` 1.793.
