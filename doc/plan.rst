Cyllene-P2PC design plan
========================

Cyllene-P2PC is the peer-to-peer permission checker of a GPU-fabric PCIe 6.0 switch with eight GPU-facing x16
ports. Each port hands it the header of every request it receives, and the checker answers with a verdict: go
direct to a peer port, when a range of the requester covers the request with the right permit, or go upstream.
Direct requests are counted until their egress reports them retired, so a host invalidation can wait until no
request issued under an old range is still in flight. The block runs at 1.41 GHz (709 ps) in ASAP7.

The top level ``cyllene_p2pc`` holds four copies of the hardened partition ``p2pc_slice``, one per pair of
ports, and its own logic: the walker that looks up ranges in the host's tables, the fence control that runs
invalidations, the register block and the statistics. A slice caches ranges in ``BANKS`` banks (planned 4,
accepted 2 to 5), each a 4-way cache of 64 sets in two 64x256 SRAMs. A hit gives its verdict in 7 cycles. A miss
asks the walker and replays when the range comes back. The behaviour seen at the ports and registers, with every
format and rule that verification needs, is in the Cyllene-P2PC interface document. This plan explains how the
design meets it and derives the sizes and margins of the implementation.


Levels and first-cut sizes
--------------------------

Every figure below is a first-cut estimate made before synthesis. The first synthesis replaces the cell counts,
and the outlines and budgets derived from them are then worked out again. The measured column is filled in from
the run records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - figure
     - first cut
     - measured
   * - ``BANKS``
     - 4
     - 4 (runs, run 13)
   * - slice cells
     - 70,000 (a bank about 12,700)
     - 54,885 synthesized, 68,770 routed at ``BANKS`` = 4 (runs, run 13); 65,159 synthesized and 81,562 routed
       at 5 (runs, runs 3 and 11)
   * - top cells of its own
     - 25,000
     - 28,009 synthesized, 36,222 placed, 49,557 after the tree, repair and ECO (top layout run T38)
   * - slice flops
     - 15,000
     - 13,271 registers at ``BANKS`` = 4 (runs, run 13)
   * - top flops of its own
     - 6,000
     - 10,140 registers (runs, run 2)

The signed-off ceilings are 140,000 cells for the slice and 50,000 for the top. Sign-off on our machine fits
about 110,000 synthesized cells a level, which is the practical bound. If the first synthesis of the slice came
out above it, ``BANKS`` would go down, since each bank is about 12,700 cells.

The top's own cells come out well above their estimate after layout. Synthesis and placement stay near it
(28,009 and 36,222), but the clock step's hold repair adds about 8,300 buffers, most on scan links and at the
slices' header inputs at FF, the tree about 1,400 cells, and the ECO's hold repair at TT and FF about 2,900 more.
Up to layout run T33 the layout tool's repair also put about 19,000 buffers on the nets into and over the slices
against crosstalk, which no sign-off limit asks for; from T34 on it does not (``tools/``), and the top ends at
49,557 cells.

The size is counted in cells of the laid-out design and in macros: a slice of about 70,000 cells with eight
64x256 SRAMs, 38 SRAMs in all and about 305,000 placed cells. For a while ``BANKS`` was 5, chosen by comparing
synthesized cells with 70,000, but the routed slice then held 81,562 cells, the design 46 SRAMs and about 389,000
cells. At four banks the slice routes to 68,770 cells and the design holds 38 SRAMs, so ``BANKS`` is 4. The
workload bench measures 1.783 headers a cycle a slice at four banks, against the 1.7 required.


Slice
-----

A slice serves ports 2s and 2s+1 with one ingress lane each. Every header passes the same pipeline, checked or
not, so the order of each requester holds without extra logic.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - stage
     - edge
     - work
   * - I0
     - 0
     - the header is taken into a two-entry skid buffer, so ``hdrN_ready`` comes from a flop
   * - I1
     - 1
     - decode, start and end page with the 12-bit add and its carry, ``wrap``, bank and set, into a window of
       two decoded headers
   * - I2
     - 2
     - per-bank arbitration between the lanes, replays and maintenance. The granted slot drives the SRAM
       address, which the macro registers at the end of the cycle
   * - B0
     -
     - both SRAMs of the bank are read, and the set's valid bits are sampled in the same cycle
   * - B1
     - 3
     - the 512 read bits are registered next to the macro pins
   * - B2
     - 4
     - per way: valid, requester equal, start page at or above base, end page at or below limit, permit. The
       ordering compare of port and requester against the miss queue
   * - B3
     - 5
     - way select, the decision rules with the fence override, the epoch stamp, registered as a verdict or a
       miss-queue allocation
   * - B4
     - 6
     - the miss-queue entry is written and the walk request sent, off the hit path
   * - O0
     - 6, 7
     - the verdict is written into its port's output queue and moves into the ``verdictN`` register

The edge column counts from the edge that accepts the header, so a hit without conflict has its verdict valid
at edge 7, one cycle inside the limit of 8.

Ingress and arbitration
~~~~~~~~~~~~~~~~~~~~~~~

Each lane decodes the two headers of its skid buffer and keeps the two oldest decoded headers in a window. At
I2 it offers the older one to its bank and the younger one to any other bank. A header therefore never passes
an older one of the same bank, and since the bank is a hash of the requester, never one of the same requester.
A lane can issue two headers in one cycle, which lets it catch up after it lost an arbitration.

Each bank has its own arbiter (``p2pc_lane_arbiter``). In stepping A0 it gives lane 0 priority over lane 1. It
already has the round-robin form: a priority flop steers the grants, and its next state comes from a small
module of its own (``p2pc_priority_next``) that holds it at lane 0 in A0. Stepping A1 replaces only that
module's gates with two spare gates, which lie off the grant paths. A first trial that built the whole
round-robin arbiter from spare cells on the grant nets missed setup by 154.5 ps, because the grant path from the
miss-queue return to the window's clock-gate enable had only 21.7 ps to spare (layout run L14). A bank cycle that a replay, a fill or a scan takes is marked by
``bank_hold`` from flops one cycle ahead, and the arbiter grants nothing to that bank then.

A header enters I2 only with an output-queue credit of its port (16 a port, returned when its verdict leaves)
and a reserved miss-queue entry (12 a slice, returned when it leaves B3 without allocating, or when its entry
frees). Both come from registered counts, so the grant logic stays a few gates deep in front of the SRAM
address. With the credits taken up front the bank pipelines never stall. A missing credit holds the lane, and
``hdrN_ready`` falls once the skid buffer is full.

Banks
~~~~~

A bank holds its entries in two 64x256 SRAMs, ways 0 and 1 in one and ways 2 and 3 in the other, way w at bits
[128 x (w mod 2) +: 128]. The 256 valid bits and a 3-bit tree pseudo-LRU for each set are flops, so reset clears
the bank without touching the SRAMs. The valid bits are sampled in the cycle of the SRAM read. A write between a
lookup's read and its compare therefore cannot make stale data look valid.

B2 carries the widest logic of the slice: for each of the four ways a 16-bit equal compare, two 52-bit magnitude
compares and the permit, plus the ordering compare. B3 selects the way, applies the decision rules in their
order and registers either a result for the output queue or an allocation for the miss queue. A direct result
carries the slice's current epoch.

Miss queue and ordering
~~~~~~~~~~~~~~~~~~~~~~~

One miss queue of 12 entries serves all banks of the slice. An entry holds the decoded header, its chain
link, its walk state and the fill that came back for it. Entries of one (port, requester) pair form a chain in
arrival order.

The ordering compare runs in B2, in one cycle, for every bank at once. It compares port and requester with the
12 entries and with the allocations still in B3 and B4, which it sees through a bypass. A header that finds an
older open entry of its chain joins the queue behind it, whatever its own outcome. A miss without one
allocates an entry. B3 only registers the allocation. B4 writes the entry and sends the walk request, so the
wide entry write and the wire to the queue are off the hit path. The queue logic sits at mid-height of the
slice's centre, between the banks, so no bank's B2 is more than about 100 um from it. Its walk request and fill
registers sit in the north band, next to the walker-facing pins.

An entry is decided at B3 only when it is the oldest open entry of its chain. Replays of one chain go back to
back into their bank, ahead of new headers, so a requester that streams after one miss catches up at one header a
cycle. A header that joined a chain walks only if its replay misses.

Fills and the kill scan
~~~~~~~~~~~~~~~~~~~~~~~

A granted fill is written with a read-modify-write, because the SRAMs have no bit mask. Each bank runs one at a
time. It reads the row of the entry's set, merges the range into the first invalid way, else into the
pseudo-LRU victim, writes the row and sets the valid bit in the same cycle. The read and the write each take a
bank cycle that no lane or replay uses. A fill that has waited 16 cycles forces its cycle. The entry frees after
the write and its replay. ``FILL_NO_RANGE`` and ``FILL_NO_PERMIT`` only mark the entry, and ``FILL_STALE`` only
wakes it, and each entry then replays.

At ``fence_start`` the slice cancels every fill of the fenced requester that waits in the slice, and those
entries replay as on ``FILL_STALE``. A fill whose read-modify-write has begun finishes its write. Each bank then
scans: it reads all 64 sets and clears the valid bit of each way of the fenced requester whose range overlaps
the fence. A pending scan takes any idle bank cycle and forces one bank cycle in eight, so it ends within 512
cycles under any load.

Output side and fence state
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port has an output queue of 16 verdicts that takes up to ``BANKS`` results a cycle from B3, with its head
in the ``verdictN`` register. Beside it sits the port's tag table of 256 entries {outstanding, epoch} and its two
9-bit drain counters. A direct result counts its epoch up at B3, and its tag is marked outstanding with that
epoch when it leaves. A retire clears the tag and counts its epoch down. Nine bits suffice, because a port
cannot have more than 256 direct requests between B3 and their retires, one for each tag.

The slice holds one epoch bit and the fence registers. At ``fence_start`` it flips the epoch and loads the
fence in the same cycle, so every direct verdict formed before is counted under the old epoch and every one
formed after is checked against the fence. ``fence_done`` rises when the scans of all banks are done and the
old-epoch counters of both ports are 0. Event strobes and stray-retire strobes are registered at the verdict
transfer and at the retire. Every walker-facing port has a register inside the slice.


Top level
---------

Walker
~~~~~~

The walker keeps a queue of 12 walk requests for each slice and takes them round-robin. A request always
lands in its queue before the round-robin sees it, because the far slices' transport stages leave too little
of the cycle for the choice and the probe multiplexer. A walk probes both
index SRAMs (rows ``index_hash0`` and ``index_hash1`` of the requester), and the entry with the valid bit and
the requester gives the list. It then reads the list a row group a cycle, eight ranges from the four 256x256
macros, and compares the eight ranges in a stage of their own after the read register. That stage compares the
pages in two 32-bit halves and checks the requester, and the select stage joins the halves before it picks the
first covering range, so the compare costs no extra cycle. It stops at the first
row group that holds a covering range. The first covering range in list order is the result. The walker
overlaps the index probe of the next walk with the range reads of the current one.

Software places a list of more than eight ranges at a multiple of eight, so a walk reads at most two row
groups. The walker still walks any placement, more slowly. A register table command takes the SRAM port
between two walks, ahead of any walk that waits, so a walk sees an entry wholly old or wholly new.

When a fence starts, the walker marks every walk of the fenced requester that has probed and not yet
answered, and answers each marked walk ``FILL_STALE``, even after the lift. A check made only as a response
leaves is not enough, because a walk that read the old range before the host changed the table could be held
while a whole fence starts and lifts. The message model found this case. A walk that probes while the fence
stands reads the tables that the host changed before the command, so the walker answers it from them. A miss
of the fenced requester therefore never holds its miss-queue entry until the lift. Held entries would take all
12 reservations of a slice, and the lift can wait for a verdict that another port's backpressure holds, so one
port's backpressure would stop the others.

Transport
~~~~~~~~~

The walker column and the slices are up to 270 um apart, and the invalidation pins are 700 um from slice 0.
At placement a wire covers about 300 um in a cycle between two flops, and less where a slice pin takes part of
the cycle, so the signals between the top's logic and the slices cross the north routing strip through
register stages:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - signals
     - slices 0 and 3
     - slices 1 and 2
     - reason
   * - fills, ``fence_start``, ``fence_lift``, ``fence_data``, ``check_enable``
     - 2
     - 1
     - the far slices are 270 um from the walker
   * - fence signals, ahead of the stages above
     - 1 (slice 0)
     - 1 (slice 1)
     - the stages were set with the fence control in the east column; under the walker macros (layout run
       T18 on) the extra stage only delays the west slices' fence by a cycle
   * - ``check_enable``, ahead of the stages above
     - 1
     - 1
     - the register block is not beside the walker column
   * - walk requests
     - 1
     - 1
     -
   * - ``fence_done``
     - 3 (slice 0), 1 (slice 3)
     - 3 (slice 1), 1 (slice 2)
     - back to the fence control in the east
   * - events and stray-retire strobes
     - 2
     - 2
     - they only feed counters and a sticky bit

Fills and ``fence_start`` to one slice share their stages from the point where the fence joins them, so they
reach the slice in the order in which they entered. The fill bus is registered once for each slice, because
one bus fans out to four partitions across the die. Because of the stages, the slices see a fence at
different times, the west slices up to three cycles after the east ones, and the walker sees it before any
slice does.

Fence control
~~~~~~~~~~~~~

The fence control takes one invalidation at a time. The invalidation pins have 390 ps budgets, which leave
little for wire, so their flops form a small invalidation port (``p2pc_inv_port``) in the south of the east
column. It registers the command and holds it, and it drives ``inv_ready``, ``inv_done_valid`` and
``inv_done_id`` from flops. The fence control sits in a region under the walker macros, about equally far
from the four slices' transport stages, because it talks to all of them; in the east column its sum paths had
missed by 22 ps (sign-off run 12). The command comes from the port's flops with a whole cycle for the 315 um.
The port has a reset synchronizer of its own, which the fence control shares. As placed, the fence control's
reset register stands 315 um from that synchronizer and 85 um from the core one, and the register takes the
reset within a cycle either way. It keeps the port's reset and registers it once more, so the fence control
takes and leaves reset one edge after the port. That costs nothing, because a command reaches the fence control
two cycles after the port's release at the earliest.

The fence control copies the command from the port in the cycle after the command's transfer. It forms the
fence (``last_page`` with a saturating add, the low 16 bits in one cycle and the carry into the upper 36 bits in
the next) and raises ``fence_active`` for the walker, which takes it through a register of its own. A cycle
later it sends ``fence_start`` with the fence to all slices, so the walker has started its stale marking before
the fence enters any transport stage. It ignores ``fence_done`` for 12 cycles after ``fence_start``, longer than
the round trip to slice 0 and back (about 9 cycles), so a level left over from the previous fence cannot end the
new one. When all four slices report done it sends ``fence_lift`` and tells the port,
which raises ``inv_done_valid`` in the next cycle. Only after the completion's transfer does the port raise
``inv_ready`` again. The fence control's reset takes a register inside it, so that the reset reaches its flops
within a cycle wherever they are placed.

Register block and crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register block lives in the ``clk`` domain, next to the walker, so table commands reach the SRAM ports
directly. The ``reg_clk`` side in the west column captures a request, raises a request level, and waits for an
acknowledge level. The two sides are 400 um apart, so the ``clk`` side's synchronizer, its capture of the
held fields, its acknowledge flop and the read data each have a second register between them and the register
block. Both levels cross through two-flop synchronizers (``p2pc_sync``). The ``reg_clk`` side
captures the request fields at the edge that raises the request level and holds them until the acknowledge
returns, so they need no synchronizer of their own. The ``clk`` side takes them when it first sees the level and
uses them only if the level is still up four cycles later, because a reset of the ``reg_clk`` side alone can
change them in between. It carries out the access, then raises the acknowledge with the read data held
stable. The ``reg_clk`` side pulses ``reg_ack`` with that data and lowers its request, and the ``clk``
side lowers the acknowledge. The ``reg_clk`` side starts no new access before it has seen the acknowledge low.
This four-phase return also puts the crossing back into a known phase after either reset alone.

A reset of the ``clk`` side alone must not run a table write twice, because the tables keep it. The walker's
done, the register block's done and the ``clk`` side's request synchronizer therefore take no ``rst_n``, and
they clear themselves within a few cycles once no access is under way (``reg_rst_n`` clears the request). The
``clk`` side's owed acknowledge passes the reset when its level is already up, or when the access is a table
write that is done, since a table write at the edge where the reset takes effect still reaches the SRAM.
Such an access never runs again. Its acknowledge level stays up through the reset if it was up, since a level
cut to one cycle could be missed by the synchronizer, and otherwise rises after the release. Any other access
runs again after the release, against registers that the reset has cleared.

Statistics
~~~~~~~~~~

Forty 32-bit counters (five events for each of eight ports) count the event strobes of the slices. They lie
along the die next to the slices whose events they count, so the read takes three registers: the decoded
select, one word for each slice and the result. A read takes a whole counter in one cycle. The register port
holds the address for three cycles before an access starts, so the read costs no extra cycle.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 18 18 12 32

   * - macro
     - size (um)
     - count
     - power
     - use
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 2 x ``BANKS`` a slice, 32 in all
     - 3.5 mW
     - bank entries, two ways a row
   * - ``fakeram7_2048x39``
     - 20.33 x 166.6
     - 2, top
     - 5 mW
     - requester index, one table each
   * - ``fakeram7_256x256``
     - 33.25 x 84.0
     - 4, top
     - 6 mW
     - range table, 2,048 ranges

Each macro sits behind a wrapper (``p2pc_sram_*``). Read data appears 218 ps after the clock in the kit's
Liberty, which is typical only, so SRAM paths carry a 10% derate (about 240 ps) and every figure that rests on
these views is an estimate. The read data is registered in the next cycle next to the pins. The address and
write inputs need 50 ps of setup, 55 ps with the derate.

SRAM clock gates
~~~~~~~~~~~~~~~~

The SRAM model charges its clock pin's energy at every edge, whether ``ce_in`` is high or not, and at the
sustained traffic of the workload that energy was 31.5 of a slice's 84.4 mW (sign-off run 31), while a bank reads
its SRAMs in fewer than half the cycles. Each wrapper therefore clocks its macro through the design's clock gate
(``p2pc_clock_gate``, instance ``u_gate`` beside ``u_macro``), so that the macro's clock pin toggles only in
cycles with the gate's enable high. The wrapper's ``clock_enable`` must be high in every cycle in which
``enable`` (``ce_in``) or ``write`` (``we_in``) is, and its test enable is ``scan_en``, as at every other gate.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - SRAMs
     - gate enable
     - why
   * - index and range SRAMs of the walker
     - the SRAM's own ``enable``
     - it comes from registers a few gates deep (probe and list issue, table commands), so it is exact
   * - the two SRAMs of each bank
     - the slot's valid, or a replay, fill read or scan read that the registers choose for the cycle, or a fill
       write to the SRAM of its way
     - the exact enable waits for the checked flag of the granted header and for the choice between slot and
       held cycle, which end at the last gates before the SRAM pins

The gate's setup at SS is about 65 ps, against the SRAM's 50 ps, and it is checked at the gate's clock pin, one
gate's delay ahead of the macro's. In the routed slice of release 1.1 the exact bank enable reached the SRAM pins
41 ps ahead of their setup, which leaves it about 14 ps short at the gate. The bank's gate enable leaves out the
checked flag and the held-cycle choice: the slot's valid comes straight from the lane arbiter, and the other
terms come from registers. It covers every access, because a lookup reads only with the slot's valid high, and
every other read or write is one of the operations chosen from registers (in a held cycle the arbiter grants
nothing, and in a free cycle those operations run only without a slot). It opens the gate in a few cycles without
an access, such as a granted header that needs no check. The assertion ``sram_access_clocked`` in the bank stops
a simulation at any cycle with ``ce_in`` or ``we_in`` high and the gate closed.

A fill and a lookup never meet in one bank cycle: a fill's read or write takes a held cycle, in which the arbiter
grants nothing, or a free cycle without a slot. In an invalidation scan each scan read is a chosen operation,
so both SRAMs are clocked in that cycle. In ``shift`` the gates are open and every macro is clocked each shift
cycle, as the ungated macros were, reading or writing whatever its inputs give; the SRAMs hold no scan state. In
capture (``scan_en`` low) the gates follow their functional enables, so a macro is clocked in a capture cycle
only where the captured state asks for an access. Reset needs no clock at the SRAMs: their contents are not
reset, and the registers behind their read data are loaded only after a read, which the gate clocks.


Timing budget
-------------

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - item
     - ps
     - note
   * - clock period at SS, 0.63 V, 100 C
     - 709
     -
   * - setup uncertainty
     - 21
     -
   * - 5% derate of a full-cycle path
     - 35
     -
   * - flop clock-to-output and setup
     - 90
     - first cut
   * - skew between local leaves
     - 40
     - first cut
   * - logic and wire between flops
     - about 520
     -

The stages that come closest are I2, where the arbitration from registered state, the slot multiplexer and the
wire to the macro address pins must arrive 55 ps before the edge, and B2 with its 52-bit compares and the
ordering compare. B0 has 709 - 21 - 240 - 25 - 40, about 380 ps, for the wire from the macro pins to the B1
register, which therefore sits next to the pins.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the port registers, at both levels. The slices sit on the die's
south edge with their pins directly above the matching top pins, so the wire from a top pin to its slice pin is
a few microns with no buffer. We allow 15 ps for it. The slice sees the outside world that much later, so its
input and output delays are the top's plus 15 ps, and the slice keeps the top's budget less the wire.

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 14 30

   * - interface
     - top
     - wire
     - slice
     - left inside the slice
   * - header and verdict ready in
     - 250
     - 15
     - 265
     - 423 ps from pin to the first flop
   * - retire in
     - 355
     - 15
     - 370
     - 318 ps from pin to the first flop
   * - ready and verdict out
     - 285
     - 15
     - 300
     - 388 ps from the clock to the pin
   * - walker-facing, each way
     - flop to flop
     -
     - 400
     - 288 ps

The last column is 709 - 21 ps less the slice's delay. The walker-facing ports run from a transport flop in the
strip above the slice to a port register inside it. The longer wire is on the top's side, from the strip down to
the slice's north edge, so the top takes 400 ps of the cycle and the slice keeps 288 ps for a short wire from its
pin to the register. The hold check uses minimum delays of 0 at the mean edge, so hold delay covers only skew
and derate.


Floorplan
---------

The outline is a 2.5:1 rectangle with every functional bus on the long south edge, which faces the switch's
header-processing block. The walker needs its two 2048x39 macros, 166.6 um tall, which cannot turn. We therefore
give the top logic a full-height column in the middle of the die, between slices 1 and 2. A band above the slices
would have to be as tall as those macros and would make the die about 40% larger.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - column, west to east
     - width (um)
     - content
   * - west column
     - 20
     - register port (``reg_clk`` side), clock and reset entry, scan pins
   * - slice 0
     - 117
     -
   * - channel
     - 12
     - wires only, no cell rows
   * - slice 1
     - 117
     -
   * - walker column
     - about 169
     - walker, index and range SRAMs, register block, statistics, fence control
   * - slice 2
     - 117
     -
   * - channel
     - 12
     -
   * - slice 3
     - 117
     -
   * - east column
     - 20
     - invalidation pins and invalidation port
   * - total
     - 701
     - 703 with the core margin of 1.08 um on each side

The height is the slice's 254 um, the north routing strip of 25 um and the core margins, about 281 um in all.
The width is then 2.5 times the height, about 703 um. The walker column needs at least 155 um for its macros and
channels, and it takes whatever the outline leaves beyond that, about 169 um.

The outline is held from RTL freeze on as a goal on the die area, at most 33,500 um2 for the slice and 225,000
um2 for the die. The slice's outline from its cell area at 62% (next section) is 119.07 x 260.01 um, 30,960 um2.
The die is then 260.01 + 25 + 3.24 + 2.16 = 290.4 um high and 2.5 times as wide, 726 um, 210,800 um2. The
bounds leave 8% and 7% over these, for a utilization down to 60% in the slices and for the side columns.

As built with four banks (top layout run T19), the slice is 119.07 x 260.01 um and the die 726.03 x 290.41 um,
2.5:1, with a walker column of 183.5 um. The height is the slice's, the strip's 25 um, the band of port buffers
under the slices (3.24 um) and the margins. The walker's side channels are 20 um wide, because 10 um mouths into the strip left 253 router markers.
The 12 um channels between slices have no cell rows, and each slice keeps a 2 um band free of cells on its open
sides. The west pins stand in the top 120 um of the west edge, with the ``reg_clk`` flops at the top of the west
column, so that the register crossing runs along the strip and not under the slices. The two SRAMs of each stack,
in the slice and in the walker column, stand 1.08 um (four rows) apart, which keeps the router clear of the
lower macro's obstruction at their lowest pins.

Slice outline
~~~~~~~~~~~~~

The eight 64x256 macros stand in two columns of four, against the west edge (mirrored, pins facing east) and
against the east edge (pins facing west). Bank b takes two stacked macros, with its pipeline in the centre beside
their pins. Ingress, crossbar, output queues and tag tables sit in a south band next to the pins. The miss
queue sits at mid-height of the centre, and the walk and fill registers in a north band next to the
walker-facing pins.

.. list-table::
   :header-rows: 1
   :widths: 56 16 28

   * - step
     - value
     - note
   * - cells, 70,000 at about 0.12 um2
     - 8,400 um2
     - first cut
   * - with scan flops, repair buffers and clock tree (13%) and spares (1.5%)
     - 9,630 um2
     - the growth seen from synthesis to the routed layout (18% was assumed first, and the routed slice
       then stood at 59.4%)
   * - area for cells at 62% utilization
     - 15,540 um2
     -
   * - macro column, 4 x 46.8 tall and 33.25 wide
     - 187.2 x 33.25 um
     -
   * - with a 2 um halo
     - 191.2 x 35.25 um
     - 6,740 um2 each
   * - core area, cells and two columns
     - 29,020 um2
     -
   * - outline at a height to width of 251:116
     - 116 x 251 um
     - rounded to rows and sites
   * - as built from the synthesized cells, 8,214 um2 and 954 um2 of scan flops, expected 10,515 um2
     - 119.07 x 257.85 um core
     - 260.01 um die height with the margins (runs, run 13)

The centre between the two columns, about 47 um wide, holds the bank pipelines. What is left of the height
above and below the columns, about 62 um, holds the south band (about 38 um) and the north band. The aspect
follows from the die: four slices, two channels, the walker column and the two side columns must fit 2.5 times
the die height, and the slice height sets the die height. Utilization is standard-cell area (logic,
buffers, clock tree, spares, taps, no fill) over the core area less macros and keep-outs, measured on the routed
layout by a project script, 62% within 2 points.

Walker column
~~~~~~~~~~~~~

All six macros hang from the north edge of the column, next to the strip. The two 2048x39 macros stand on the
outside with their pins facing in. The four 256x256 macros stand in two stacks of two (168 um tall) with their
pins facing a middle channel of at least 24 um, where the range compare sits. Macros, halos and channels take
at least 155 um of width and about 170 um of height. The walker, register block and counters, most of the
top's 25,000 cells (4,840 um2 at 62% for all of them), fit in the band of about 80 um below them and in the
middle channel.

North routing strip
~~~~~~~~~~~~~~~~~~~

The strip is 25 um high and runs over the whole die. It carries the transport stages and is the only place
where signals run east and west between the walker column and the slices. At its busiest point, above slice 1
beside the walker column, it carries the fill bus (135), the fence (122), the walk requests of slices 0 and 1
(2 x 126) and their events, strobes and ``fence_done`` (2 x 13), about 535 wires. Horizontal tracks in 25 um
are about 520 on M4 (48 nm pitch) and 390 on M6 (64 nm), about 640 at 70% use, and M2 is left to the transport
flops. Only M7 crosses a partition, running north to south, and it carries power.

Pins
~~~~

The south edge follows the pin order of the header-processing block: slices 0 to 3 from west to east, and within
each slice port 2s and then port 2s+1. Each port has its header (``hdrN_valid``, ``hdrN_data`` bits ascending,
``hdrN_tag`` bits ascending, ``hdrN_ready``), its retire (``retireN_valid``, ``retireN_tag``) and its verdict
(``verdictN_valid``, ``verdictN_data``, ``verdictN_ready``), 173 pins in all. The invalidation pins
(108) follow east of slice 3. All four slices are placed R0, so their south pins keep the same ascending order and
sit directly above the top's pins. A slice has 346 south pins on 117 um, a pitch of 0.34 um, about one in seven
M5 tracks. Every switching port must meet a buffer, so the slices stand 3.24 um above the core's lower edge, on a
band of four cell rows (1.08 um) that holds one BUFx2 (0.27 um wide) under each south pin, and the 2 um halo. The
346 buffers of a slice take about 93 um of the band's 4 x 130 um. The register port, clocks, resets and scan pins
are on the west edge.

A slice has all its other pins on its north edge, under the strip: the walk and fill pins west of the clock
pin, which sits in the middle, and the fence, events, enable, reset and scan pins east of it, about 420 in all.
Its supply pins are its M6 straps.

Channels
~~~~~~~~

No signal needs to cross between two slices at their sides, because every slice pin is on its south or north
edge. The scan links from one slice to the next and the reset run along the strip. The 12 um channels between
slices 0 and 1 and between slices 2 and 3 therefore hold no cell rows. They keep the slices' boundaries apart
for the top's power straps and for routing access to the pins near the slices' corners, and a top net that has
to run from the strip to the south edge still finds about 330 tracks on M3 (36 nm pitch). A narrower channel
would save under 2% of the die width, so we keep them at the limit of 12 um.


Power grid
----------

The slices have M1 and M2 rails following the cell rows, and M5 and M6 straps (first cut: M5 0.12 um and M6
0.288 um wide, each at a 5.4 um pitch), with their supply pins on M6. The SRAMs connect from their M4 pins to
the M5 straps above them. The top has the same rails and straps in its own areas, and M7 straps over the whole
die at a 10.8 um pitch, joined to the slices' M6 pins wherever they cross. M8 and M9 form a mesh that only
carries power. M9 has a VDD and VSS pair of 1.6 um straps under each bump column and halfway between them (20 um
pitch). M8 has pairs of 2.0 um straps at a quarter of the bump pitch, lined up with the bump rows so that in each
row the VDD strap passes under the pads' upper feed points and the VSS strap under their middle ones. The first
M8, at 21.6 um and not lined up, left most pads without a crossing under them, so each pad's current ran up to
11 um along its M9 strap first; on the five-bank layout that grid dropped 2.77% and the aligned one 1.82%. The grid
is fed from a bump array on M9 at a 40 um pitch, VDD and VSS alternating and centred on the die, with as many
columns and rows as leave at most 35 um from the die's edges to the outer bumps: 18 x 7 = 126 on the 726 x 290 um
die. The first cut had 17 columns on a wider die, which left 74 um beyond the outer columns, and the east
column's clock buffers there dropped 3.97% (sign-off run 10).

The static IR-drop limit of 3% a rail is shared between the levels, because their drops add. The top gets 2%
for the path from the bumps through M9, M8 and M7 to the slices' M6 pins, since it carries the whole die's
current over the longer distances. The slice gets 1% for the short, dense path from its pins through M6 and M5 to
the rails.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - first-cut power
     - mW
     - note
   * - SRAMs of a slice, 8 x 3.5
     - 28
     -
   * - logic of a slice
     - 25
     - 15,000 flops with their clock, 70,000 cells at 10% activity, some of it clock-gated
   * - slice
     - 53
     - 76 mA at 0.7 V
   * - SRAMs of the top, 4 x 6 + 2 x 5
     - 34
     -
   * - logic of the top
     - 11
     -
   * - die
     - 257
     - about 370 mA

As a first check of the slice's share, an M1 and M2 rail pair between two M5 straps 5.4 um apart carries about
1.4 uA a micron and drops about 0.15 mV in its middle. The M5 and M6 segments between crossings add about 0.2 and
0.3 mV. The slice then stays near 1 mV, well inside its 7 mV (1% of 0.7 V). Each VDD bump feeds about 6 mA, and
the top's share depends on the M8 and M9 widths that the grid script sets. The sign-off IR analysis gives the
measured figures, with the SRAM powers above, and they go to ``runs/``.


Clocking
--------

``clk`` enters on the west edge and runs as a trunk along the north strip to the die centre in the walker
column. There it splits, at equal length, to the four slice clock pins: about 217 um to a point between slices 0
and 1 (and between 2 and 3), then 65 um to each clock pin. The trunk and its branches are a designed structure of
about fifteen SLVT buffers (BUFx12f, a BUFx24 at the centre, which drives both branches and the walker's tap),
at most 170 um apart and spread evenly along each path, on M6 and M7 at twice the spacing. The side regions' taps
start from their pair's split point, so they share the slices' branch. About 730 um of minimum-width wire from the
west pin to a far slice costs about 0.34 ps/um at SS, so the slice pins stand about 260 ps behind the clock pin
on extracted wires (top layout run T20), against about 470 ps with the RVT trunk of run T17. The top's own
leaves, in the walker column, the strip and the side columns, are balanced against the slices' internal
insertion delay, so every port register sees the same mean arrival. Port registers sit next to their pins on local leaves within 30 ps of that mean. SRAM clock
pins hang on the register tree, not on a separate macro tree. Each SRAM's clock gate stands at the macro's clock
pin and drives that pin alone. In the slice the gate takes the place of a leaf buffer: it hangs from the input
net of the nearest leaf buffer of the ungated tree and is an ICGx5 SLVT, which delays about as a BUFx6f LVT leaf
(46 against 44 ps at SS), so the macro sees the flops' arrival. At the top the gate hangs on the leaf net of the
nearest flop of the ungated tree and is an ICGx3 RVT, which delays about as the BUFx4 RVT that each macro had
there (97 against 93 ps at SS). A leaf behind another clock gate would stop the macro's clock with that gate,
and the macro's 25 fF clock pin on a shared leaf would slow the leaf's edge.

The depth of the top's tree costs the port paths directly. Port budgets count from the register nearest the mean
arrival, and the 5% derates apply to the whole of both clock paths of a port path, so every 100 ps of latency
takes about 10 ps from each port path at SS and adds hold demand at FF. The top's flops stood about 735 ps behind
the clock pin in top layout run T17 and stand about 530 ps behind it with the designed trunk (run T20), of which
the slices' own insertion is about 270 ps. The region trees use LVT buffers with a 45 ps leaf slew aim at a 65 ps
skew limit, because at 30 ps the tree builder balanced by depth and the latency was about 860 ps.

The balance step's delay buffers are LVT like the leaves below them. RVT ones slow down more from FF to SS than
the LVT tree, so a tree balanced with them at SS comes apart at the other corners: the walker's chain in front of
its 9,600 leaves, most of the mean, left the mean early at TT and FF, and the port registers of branches without
a chain up to 45 ps after it at FF (top layout runs T32 to T36). A clock gate that the placer left more than
100 um from a compact group of its registers moves to them before the tree is built, since its own branch would
span the distance with wires that the estimates price low.

The slices' budgets for their south ports (250, 285 and 355 ps of the top's plus 15 ps for the port buffer and
wire) leave out what the top's clock derates take on those paths: at SS the reference register's late path and the
slice branch's early one differ by up to 77 ps from their nominal arrivals (run T20, ``verdict_ready`` inputs).
The slice's layout flow therefore repairs its south ports against budgets 70 ps tighter, while its sign-off and
timing views keep the true budgets. In the slice this moved the worst south input from +17 to +97 ps at its own
sign-off (the output credit counter behind ``verdict0_ready``), and the top's port paths then met (run T21).

The slices' clock buffers and the top's region trees are LVT, and the top's trunk is SLVT. With RVT buffers the slice's tree had about 435 ps of insertion delay, and the 5%
derate on ten or more unshared stages cost the bank pipeline 9 ps of setup. With LVT buffers the routed slice has
about 320 ps of insertion and 30 ps of skew (slice layout run L8).

``reg_clk`` enters on the west edge and has a small tree of its own in the west column. The only paths between
the domains are the request and acknowledge levels and the held request fields, constrained by a maximum delay
and checked by the clock-crossing check.

Both resets enter on the west edge. Each domain releases its reset through ``p2pc_reset_sync``, and each slice
and the invalidation port have their own for ``rst_n``. All other flops take the synchronized reset through D,
because the kit's scan flops have no reset pin.


Scan and spares
---------------

Full scan uses the kit's scan flops and clock gates with a test enable. A slice has eight chains of about 1,650
flops. At the top, chains 0 to 7 run through slices 0, 1, 2 and 3 in turn and then through the top's own ``clk``
flops, about 8,000 flops a chain, which shift in 80 us at 10 ns. Chain 8 holds the ``reg_clk`` domain. Chains
stay within one clock domain, and no chain ends on the first stage of a synchronizer. At the top a chain ends
on its westmost flop of the ungated clock tree: the last flop drives a scan output port, so it is a port register
whose arrival the port skew counts, and a flop behind a clock gate arrives with its gate's branch (top layout run
T40). In mode ``shift``,
``test_mode`` bypasses the reset synchronizers and ``scan_en`` enables every clock gate.

Spare groups of gates and scan flops make about 1.5% of the instances of the final layout at each level. They
go in at placement, so each level sizes them for its instance count then times the growth that the clock tree,
repair and hold buffers bring after it: 1.1 in the slice and 1.6 at the top, from the last layouts before (slice
81,562 routed instances against about 73,300 at placement, top 62,868 against about 35,200). At four banks a
slice has 1,015 spare cells in 35 groups and the top 837 in 93. Every flop must be within 25 um of a group. The groups stand on a square grid (30 um pitch
in the slice, 35 um at the top) at each grid point that has a flop within 20 um, and a flop still farther away
gets a group of its own. The 5 um below the limit allow for legalization. A group holds scan flops (two in a
slice, one at the top), a tie cell and simple gates (NAND2, NOR2, inverters, AOI22, OAI22, AND2, OR2, XOR2,
AO22 and a buffer), as many as the 1.5% share allows, at least four in a slice and three at the top. A slice
has about 36 grid points with flops in reach, so about 26 gates a group. At the top the flops are spread over
the strip, the walker column and the east column, so the groups are more and smaller.

Spare flops sit on existing clock leaves and scan chains with their inputs tied. Stepping A1 needs none of
them, because both of its state bits have flops in A0 already: the lane priority of each bank and the fenced
flag behind ``STATUS[9]``. Each is fed by a next-state module that synthesis keeps (``p2pc_priority_next``,
``p2pc_sticky_next``) and that holds the flop at 0 in A0. A1 cuts the module's output and drives the flop from
spare gates: two a bank in the slice (an XOR2, and an AND2 or a NOR2 by the sense in which the reset reaches
the module), three NOR2 at the top. The inputs of those gates, such as
a bank's conflict term and the OR of the fenced events, are nets of A0.


Throughput and load
-------------------

At 95% hits and 1.7 headers a cycle a slice sees about 0.085 misses a cycle. Each miss costs three more bank
cycles (fill read, fill write, replay), so the four banks are busy about 49% of the time. Bank conflicts between
the lanes are what limits throughput. Blocked at the head of each lane, with fills served first, a slice would
reach only 1.62 to 1.68 headers a cycle. The two-header window lets a lane that lost an arbitration issue to
another bank, and fills use idle bank cycles, so we expect about 1.8 at four banks and about 1.5 at two. The
workload run measures the figure (``slice_throughput``) against the limit of 1.7. These figures hold with 32 or
more requesters a slice spread evenly over its banks. Fewer requesters lower the figure, to about 1.6 with 8,
because every header that follows a miss of its requester on one port joins its chain and holds a miss-queue
reservation, so a slice with few requesters stalls behind its misses.

A header holds its miss-queue reservation for about four cycles, from I2 to B3, which is about 6.8 entries at
1.7 headers a cycle. A miss holds its entry for about 23 cycles, about 2 entries more. That leaves a small margin
in 12 entries, so the walk round trip from B4 to the fill write must stay within 18 cycles for a list in one row
group.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - walk round trip, first-cut allocation
     - cycles
   * - walk request register and transport to the walker column
     - 3
   * - walker queue and round-robin
     - 1
   * - index read and compare
     - 3
   * - range read (one row group) and compare
     - 3
   * - result and fill register
     - 1
   * - transport to the slice and its fill register
     - 3
   * - read-modify-write in idle bank cycles
     - 4
   * - total
     - 18

As built, the walker queue takes a cycle of its own, and the fill takes two transport stages to the far
slices 0 and 3. The shortest round trip with an idle walker and an idle bank is 18 cycles for slice 0 (measured in
the ``miss_fill`` run of the testbench), 11 of them between the slice's walk and fill pins, and a cycle less for
slices 1 and 2.

A miss with an idle walker therefore gives its verdict about 30 cycles after it was accepted. The four slices
send about 0.35 walks a cycle. With lists of at most two row groups, the range port allows 0.5 walks a cycle, so
the walker runs at about 70% load. The fill bus carries at most one response a cycle, so it is busy about 35% of
the time.


SLVT budget
-----------

Synthesis maps to RVT cells first, so flops are RVT, then uses LVT, and SLVT only where a path needs it, within
28% of the cells at each level. The clock buffers are LVT, the top's trunk SLVT (see Clocking). We expect SLVT mainly in I2, B2, the ordering compare and the
walker's range compare, about 10 to 15% of the cells at first cut. The fraction is measured on the netlist of
each level and recorded in ``runs/``.


Verification
------------

The top-level testbench is written from the interface document and checks every verdict against a reference
model that predicts decisions from the tables, the fence and the enable bit. Its runs are listed, with the
cases each covers, in the Cyllene-P2PC design review.

The fence, drain and ordering rules are model-checked with two Murphi models, run by ``make model``.
``model/messages.m`` holds two slices of one bank and one port each, the walker, the fence control and the
switch, with one requester, two pages in two ranges, two tags a port, one invalidation and one core reset. It
checks that no page goes direct after the completion that covered it, that nothing issued under the old range
is outstanding at completion, that the drain counters stay in range, verdict order, and that the invalidation
and every header complete. ``model/pipeline.m`` holds one bank cycle by cycle, with a miss queue of two entries,
one set of two ways and two requesters, and checks verdict order, that the queue never overflows, that no hit
uses a way that was not valid when read, and that the queue and pipeline always drain. Each fix of the review
can be switched off, and each then gives the counterexample that its testbench run repeats.

The models leave out the enable bit, bypass headers, wrapping requests, the second lane, the pseudo-LRU, more
than one bank and a second invalidation. Forced fill and scan cycles are a free choice in any cycle, which
covers every forced pattern. With three miss-queue entries the pipeline model does not finish within ten
minutes, so it runs with two. The chain-order check at B3 gives no counterexample at that size, and the
``order`` run covers it.

Writing the models settled these rules, which the interface document states:

- A standing fence comes before the mark of a no-range or no-permit fill, and the mark before the cached ways.
- A header that joined a chain walks only if its replay misses.
- The walker keeps its stale mark from the fence's start until it answers the walk, and answers a walk that
  probes while the fence stands from the changed tables.
- A kill scan clears a way only if it was valid and matched in the scan's own read.
