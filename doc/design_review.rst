Cyllene-P2PC design review
==========================

The plan was reviewed by readers who had no part in it and worked concrete cases through it. Rows R1 to R12 come
from the review before design work, rows S1 to S4 from a second review, rows U1 to U5 from a review of the
changes for four banks (the fence control's place, the rst_n tree, the clock trunk, the slices' south-port
margin, the M8 straps and stepping A1), row V1 from the review of the SRAM clock gates of release 1.2, and rows
W1 to W3 from defects found in release 1.2. Each fix is carried by the Cyllene-P2PC design plan and the
Cyllene-P2PC interface document. No requirement was eased. Testbench runs are named by their ``test=`` argument,
and the Murphi models run with ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A miss that resolved direct from the walk response skipped the epoch stamp, the drain count and the fence
       override. An invalidation then completed while that request was in flight, and its retire wrapped a
       drain counter to 511, so a later fence never lifted.
     - serious
     - A walk response only fills or marks its entry, which replays, so every verdict is formed at B3. A fenced
       requester resolves upstream at B3, hit or miss, without a walk.
     - ``test=fence_drain``, ``model/messages.m``
   * - R2
     - Two fills to one row lost a way, because the second read the row before the first wrote it back, and it
       brought a killed entry back. A fill write between a lookup's SRAM read and its valid check gave a hit on
       stale data.
     - serious
     - One fill read-modify-write a bank at a time. Valid bits are sampled in the cycle of the SRAM read.
     - ``test=miss_fill`` (back-to-back fills to one set after an invalidation), ``test=fence_fill_race``,
       ``model/pipeline.m``
   * - R3
     - Allocation at B3 with pipelines that never stall let two misses meet one free miss-queue entry, and a
       header was lost.
     - serious
     - Every header reserves an entry at I2 and returns it if it leaves B3 without allocating.
     - ``test=queue_full`` with an assertion that the queue never overflows, ``model/pipeline.m``
   * - R4
     - The kill scan starved under a single requester streaming one header a cycle, and completion never came.
     - serious
     - A pending scan forces one bank cycle in eight, so it ends within 512 cycles a bank.
     - ``test=fence_drain`` under a streaming requester, with an assertion on the completion time
   * - R5
     - A retire after a core reset alone, or of a tag never issued, drove a drain counter below zero.
     - serious
     - The tag table holds outstanding and epoch bits. A retire of a tag that is not outstanding changes no
       counter and sets a sticky status bit.
     - ``test=core_reset`` with retires of earlier tags after it, ``test=registers`` for the sticky bit
   * - R6
     - After one miss, a streaming requester stayed at one header in five cycles, because its chain replayed one
       entry at a time while new headers kept joining it.
     - serious
     - Replays of a chain go back to back, and an entry resolves only when no older entry of its chain is open.
     - ``test=order`` (single-requester stream with one miss recovers to one header a cycle),
       ``model/pipeline.m``
   * - R7
     - Counting fills and the miss-queue reservation, throughput fell to 1.62 to 1.68 headers a slice a cycle,
       below the 1.7 required.
     - serious
     - Each lane offers two headers, the younger to another bank. Fills use idle bank cycles, forced after 16.
       The walk round trip stays within 18 cycles.
     - ``test=workload``, figure ``slice_throughput`` of at least 1.7
   * - R8
     - B3 held the ordering compare, the free-entry choice, the allocation and a 160 um wire, about 600 ps
       against 520.
     - serious
     - The ordering compare moves to B2 with a bypass for allocations in flight. B3 registers the allocation and
       B4 writes the entry. The queue logic sits at mid-height of the slice.
     - placed timing of the slice at SS, in ``runs/``. The order of the moved compare: ``test=order``,
       ``model/pipeline.m``
   * - R9
     - The port budgets seemed to leave no room for 400 ps of clock insertion, and a minimum input delay of 0
       seemed to need 250 ps of hold delay on every bit.
     - serious as raised
     - None needed once the reference is stated: port delays count from the mean clock arrival at the port
       registers, which sit on local leaves within 30 ps of that mean. Hold delay covers skew and derate only.
     - sign-off timing and clock checks at both levels, flat timing script
   * - R10
     - The walker ran at 98% load when lists of 16 ranges start off a multiple of eight, so every walk read
       three row groups.
     - serious
     - Software starts a list of more than eight ranges at a multiple of eight, and a walk stops at the first
       row group with a covering range. The hardware still walks any list.
     - ``test=workload`` with 16-range lists, walker load in its run record
   * - R11
     - The kit's scan flops have no reset pin, so flops with an asynchronous reset either leave the chains or
       need a multiplexer.
     - minor
     - Functional flops take the synchronized reset through D. Only the reset synchronizers use the kit's
       resettable flop, off the chains and bypassed by ``test_mode``.
     - scan shift simulation through every chain, ``test=core_reset`` and ``test=reg_reset`` at the minimum
       reset lengths
   * - R12
     - The slice's cell ceiling of 140,000 is above what sign-off fits on this machine, about 110,000
       synthesized cells a level.
     - minor
     - None to the ceiling. The plan states the practical bound, and ``BANKS`` would go down if the first
       synthesis came out above it.
     - cell count of the first synthesis, in ``runs/``
   * - S1
     - A fill that left the walker before the fence wrote an old range into a bank behind the kill scan, so
       after completion the page still went direct.
     - serious
     - Fills and the fence share the transport stages. Waiting fills of the fenced requester are cancelled at
       ``fence_start``, and a read-modify-write that has begun finishes before the bank's scan reads any set.
       The walker answers stale every walk of the fenced requester that has probed when the fence starts, even
       after the lift.
     - ``test=fence_fill_race``, ``model/messages.m``
   * - S2
     - A request that wraps past the top of the address space passed the range check, because its end page
       wrapped to a low value.
     - serious
     - The carry out of the end-page add marks the request, which resolves ``DEC_NO_RANGE`` and never walks.
     - ``test=wrap``
   * - S3
     - After a core reset, an invalidation completed while direct requests issued before the reset were still
       in flight, because the reset had cleared their drain counts.
     - serious
     - Fixed in the specification: ``rst_n`` stays asserted until the switch has retired or discarded every
       direct request issued before the reset.
     - ``test=core_reset``, ``model/messages.m``
   * - S4
     - With two overlapping valid ranges of one requester, the verdict depended on which of them was cached.
     - minor
     - Fixed in the specification: the valid ranges of one requester must not overlap, and software keeps this
       true during table updates. The verdict for overlapping ranges is not specified.
     - none, because no verdict is specified for such tables
   * - U1
     - Stepping A1 puts an AO22 or an AND2 from RVT x1 spares, up to about 21 um away, into each bank's grant,
       whose path from the miss-queue return to the window's clock-gate enable has +21.7 ps in the routed slice
       (L14). One such gate uses that up, and placement and cells are frozen.
     - serious
     - The A1 slice's ECO missed setup by up to 154 ps in its four-bank trial. The A0 arbiter now has the
       round-robin form, with its priority flop held at lane 0 by a next-state module that synthesis keeps, and
       A1 replaces only that module's gates with an XOR2 and an AND2 or NOR2 a bank. The routed slice L15 has
       203 to 272 ps of setup slack at the priority flops, and the grant paths do not change in A1. The fenced
       flag at the top follows the same form.
     - A1 ECO run of the slice (``runs/``)
   * - U2
     - The slices' flow repairs its south ports 70 ps past their budgets, but the plan states that the top's
       derates take up to 77 ps of them (T20), and the gap grows with the slices' insertion delay.
     - minor
     - The 77 ps was measured with the RVT port buffers, which took 23 to 30 ps where the budgets allow 15; the
       SLVT buffers since take about 12 ps less. The top's port paths met at sign-off (T32, setup +6.5 ps).
       The margin stays a setting of the slice's flow, to be set again from the top's sign-off.
     - top sign-off slack (``runs/``)
   * - U3
     - Rules counted in exact edges from a reset (the reservations' first place; a reset taking effect at the
       first edge) cannot hold at every port, since rst_n reaches the far end of the die up to 1.418 ns late.
     - minor
     - The interface states a window of three edges for a reset to take effect far from its pin, and that two
       slices may count the reservations' alternation from edges one apart.
     - ``test=cov_first_place`` (one slice's count)
   * - U4
     - The plan still placed the fence control in the east column and gave that as the reason for its reset and
       for the transport stages of the fence.
     - minor
     - The plan gives the placed distances: 315 um from the invalidation port's synchronizer, 85 um from the core
       one; the fence control keeps the port's reset and registers it once more, so it takes and leaves reset one
       edge after the port, which is harmless because a command reaches it two cycles after the port's release
       at the earliest. The extra stage only delays the west slices' fence.
     - top layout T32 (setup +6.5 ps at sign-off)
   * - U5
     - Figures were wrong or contradictory: 180 um from the die centre to the split point (217 um), LVT clock
       buffers where the trunk is SLVT, and A1's order "free in A0" where A0's order is given.
     - minor
     - Corrected in the plan and the interface.
     - none needed
   * - V1
     - On the top rebuilt with the SRAM clock gates (layout T41), synthesis and repair joined the reset
       synchronizer's two terms in an AND2 of inverted copies, and the A1 ECO's search for the reset tree,
       which followed buffers to an OR2 or NOR2 alone, stopped with "the reset terms of u_core_reset meet in no
       NOR2 or OR2". Stepping A1 of the top could not be built.
     - serious
     - The search follows buffers and inverters behind each term and takes an OR2 or NOR2 of two copies in their
       own sense, or an AND2 or NAND2 of two inverted copies. The slice's A1 DEF is unchanged by it.
     - top and slice A1 ECOs on T41 and L16, their sign-off (``runs/``)
   * - W1
     - A fence of requester r waited for a direct verdict that backpressure held in port 3's output queue. The
       walker answered every walk of r ``FILL_STALE`` while the fence stood, so each miss of r on any page
       replayed and walked again until the lift, and r's chains took all 12 reservations of slices 1 and 0.
       Hits of another requester on ports 2 and 0 got no verdict in 2,000 cycles.
     - serious
     - The walker answers ``FILL_STALE`` only to walks that have probed when the fence starts. A walk that probes
       while the fence stands reads the tables that the host changed before the command, and is answered from
       them, so a miss of the fenced requester never holds its entry until the lift.
     - ``test=fence_backpressure``, ``model/messages.m``, ``model/pipeline.m``
   * - W2
     - With ``rst_n`` alone asserted between two edges, ``hdrN_ready`` and ``verdictN_valid`` fell at once,
       because the ingress and the output queue gated their port flops with the synchronized reset, which the
       synchronizer sets asynchronously. A held verdict was withdrawn without a transfer.
     - serious
     - Both outputs come straight from their flops, which the reset clears through D at the edge where it takes
       effect. The reset pins' maximum delay now bounds only the paths to the synchronizers.
     - ``test=reset_ports``
   * - W3
     - ``rst_n`` asserted just after a table command was done cleared its acknowledge before it left the
       ``clk`` side. The request stayed up, so after the release the command ran again with the reset
       ``INDEX_SELECT`` and data, and wrote zeros into row 0 as well.
     - serious
     - The walker's and the register block's done and the ``clk`` side's request synchronizer take no
       ``rst_n``, and the owed acknowledge of a done table write passes the reset. That write is acknowledged
       once, during the reset if its level was already up and otherwise after the release, and never runs
       again. Other accesses still run again after the release, against the cleared registers.
     - ``test=reg_reset_command``

The review of the SRAM clock gates worked these cases through the change and the routed databases and showed no
fault in them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - what was run or read, and what covers it
   * - gate enable against the gate's setup at SS
     - timing of the routed slice (extracted for the review) and of the top, run for the review: bank gates +67.3 ps at worst (from a
       miss-queue return through the grant), walker gates +93.9 ps; sign-off's slack check times every gate
   * - a fill and a lookup in one bank cycle, a fill write beside an idle SRAM
     - RTL reading: a fill takes a held cycle, in which the arbiter grants nothing, or a free cycle without a
       slot; ``sram_access_clocked`` in every bench run, and a scratch SAT proof of the bank's enable over every
       state and input (not part of the project), which failed on two planted faults
   * - an invalidation scan while lookups and fills run
     - RTL reading: a scan read is a chosen operation, so both gates open; ``test=fence_fill_race``,
       ``test=fence_drain`` and ``test=cov_fence_groups`` with ``sram_access_clocked``
   * - scan shift and capture, test_mode
     - a simulation of the wrapper with the kit's clock-gate model, run for the review; the project's scan flush of every chain
   * - reset
     - RTL reading: the gate enables are low once reset has cleared the held cycle, the fill engine, the scan and
       the ingress windows; the four-state reset check
   * - clock balance and the gates' places
     - slice macro pins at 314.9 to 326.3 ps against their flops' 301 to 327 ps; top macro pins about 90 ps after
       their flops, as with release 1.1's buffers; each gate 2.7 to 3.5 um from its macro's clock pin
   * - stepping A1 on the new databases
     - the slice's ECO finds its spares and targets and touches no gate; the top's gave row V1

