Cyllene-P2PC interface
======================

Cyllene-P2PC checks the translated requests that the eight GPU-facing ports of the switch send towards a
peer. Every request header gets exactly one verdict on its own port. A checked header whose requester owns a
range that covers it, with the right permit, gets a direct verdict naming the peer port. Every other header
gets an upstream verdict that says why. The top level ``cyllene_p2pc`` holds the walker, the fence control, the
register block and four copies of the partition ``p2pc_slice``. Slice s serves top ports 2s and 2s+1, and its
ports 0 and 1 are wired straight to them.

This document gives what is seen at the ports and registers of both levels. The constants and formats named
here (``BANKS``, ``DEC_*``, ``FILL_*``, ``REG_*``) are those of the package ``p2pc_pkg``.


Clocks and transfers
--------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - clock
     - period
     - use
   * - ``clk``
     - 709 ps
     - every functional port of both levels except the register port
   * - ``reg_clk``
     - 4.0 ns
     - register port of the top level, asynchronous to ``clk``
   * - both
     - 10 ns
     - scan shift mode (``scan_en`` = 1, ``test_mode`` = 1)

A valid/ready transfer takes place at each rising edge at which both signals are 1. Once the checker asserts
one of its own valid outputs (``verdictN_valid``, ``inv_done_valid``), it holds the valid and its data unchanged
until the transfer. The checker does not require its senders to hold ``hdrN_valid`` or ``inv_valid``. Every
ready output comes from a flop and does not depend on the valid of the same cycle. Retires have no ready and
are taken at every edge at which ``retireN_valid`` is 1.

Input and output delays count from the mean clock arrival at the port registers, so the clock tree's insertion
delay does not use the budget. Minimum delays are 0. Every input is driven by ``BUFx2_ASAP7_75t_R``. Outputs
load 4 fF on the header, retire and verdict interfaces and 10 fF elsewhere.


Top-level ports
---------------

N runs from 0 to 7. A budget is the external input or output delay in mode ``func``.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 10 10 40

   * - port
     - dir
     - width
     - clock
     - budget
     - function
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock
   * - ``reg_clk``
     - in
     - 1
     -
     -
     - register-port clock
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - reset of the ``clk`` domain, active low
   * - ``reg_rst_n``
     - in
     - 1
     - async
     -
     - reset of the ``reg_clk`` domain, active low
   * - ``hdrN_valid``
     - in
     - 1
     - ``clk``
     - 250 ps
     - header offered
   * - ``hdrN_data``
     - in
     - 128
     - ``clk``
     - 250 ps
     - request header, DW0 in bits 127:96
   * - ``hdrN_tag``
     - in
     - 8
     - ``clk``
     - 250 ps
     - the port's own tag, returned in the verdict and the retire
   * - ``hdrN_ready``
     - out
     - 1
     - ``clk``
     - 285 ps
     - header accepted at an edge where valid and ready are 1
   * - ``verdictN_valid``
     - out
     - 1
     - ``clk``
     - 285 ps
     - verdict offered
   * - ``verdictN_data``
     - out
     - 24
     - ``clk``
     - 285 ps
     - verdict
   * - ``verdictN_ready``
     - in
     - 1
     - ``clk``
     - 250 ps
     - verdict taken
   * - ``retireN_valid``
     - in
     - 1
     - ``clk``
     - 355 ps
     - a direct request left its egress
   * - ``retireN_tag``
     - in
     - 8
     - ``clk``
     - 355 ps
     - its tag on ingress port N
   * - ``inv_valid``
     - in
     - 1
     - ``clk``
     - 390 ps
     - invalidation command offered
   * - ``inv_data``
     - in
     - 96
     - ``clk``
     - 390 ps
     - invalidation command
   * - ``inv_ready``
     - out
     - 1
     - ``clk``
     - 390 ps
     - command accepted
   * - ``inv_done_valid``
     - out
     - 1
     - ``clk``
     - 390 ps
     - completion offered
   * - ``inv_done_id``
     - out
     - 8
     - ``clk``
     - 390 ps
     - id of the completed command
   * - ``inv_done_ready``
     - in
     - 1
     - ``clk``
     - 390 ps
     - completion taken
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - 1.6 ns
     - access request, a level
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1.6 ns
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - 1.6 ns
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - 1.6 ns
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - 1.6 ns
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - 1.6 ns
     - read data, valid with ``reg_ack``
   * - ``scan_en``
     - in
     - 1
     -
     - 3 ns
     - scan shift enable, and test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - 3 ns
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 9
     -
     - 3 ns
     - scan chain inputs
   * - ``scan_out``
     - out
     - 9
     -
     - 3 ns
     - scan chain outputs

The scan budgets apply in mode ``shift``. In mode ``func``, ``scan_en`` and ``test_mode`` are held at 0. The
resets are asserted asynchronously and released through a synchronizer in each domain, so their release has no
budget at the pin.


Slice ports
-----------

The slice has the same header, verdict and retire ports as the top, for N = 0 and 1. Its walker-facing ports
are registered inside the slice, and the top drives and samples them from the flops of its transport stage, so
every path across the boundary runs from flop to flop. Every slice port except the scan ports is on ``clk``.
The budgets are first-cut figures derived in the Cyllene-P2PC design plan, section Port budgets.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - port
     - dir
     - width
     - budget
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     - core clock and its reset, synchronized inside the slice
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - 3 ns
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - 3 ns
     - scan chains 0 to 7
   * - ``hdrN_valid``, ``hdrN_data``, ``hdrN_tag``, ``verdictN_ready``
     - in
     - as top
     - 265 ps
     - as at the top
   * - ``hdrN_ready``, ``verdictN_valid``, ``verdictN_data``
     - out
     - as top
     - 300 ps
     - as at the top
   * - ``retireN_*``
     - in
     - as top
     - 370 ps
     - as at the top
   * - ``walk_valid``
     - out
     - 1
     - 400 ps
     - walk request, one cycle each
   * - ``walk_data``
     - out
     - 125
     - 400 ps
     - walk request
   * - ``fill_valid``
     - in
     - 1
     - 400 ps
     - walk response for this slice, one cycle each
   * - ``fill_data``
     - in
     - 134
     - 400 ps
     - walk response
   * - ``fence_start``
     - in
     - 1
     - 400 ps
     - one-cycle pulse, a fence begins
   * - ``fence_lift``
     - in
     - 1
     - 400 ps
     - one-cycle pulse, the fence ends
   * - ``fence_data``
     - in
     - 120
     - 400 ps
     - the fence, valid with ``fence_start`` and held until ``fence_lift``
   * - ``fence_done``
     - out
     - 1
     - 400 ps
     - level, scans done and old epoch drained
   * - ``check_enable``
     - in
     - 1
     - 400 ps
     - level, ``CONTROL.enable``
   * - ``events0``, ``events1``
     - out
     - 5
     - 400 ps
     - event strobes of ports 0 and 1
   * - ``stray_retire0``, ``stray_retire1``
     - out
     - 1
     - 400 ps
     - strobe, a retire of a tag that is not outstanding

The top sends a slice at most one fill a cycle and exactly one fill for each walk request. A slice has at most
one walk request open for each of its ``MQ_ENTRIES`` (12) miss-queue entries, so the walker's request queue of
12 for each slice never overflows. Neither direction has a ready. The order of fills is free, because a fill
names its entry.


Header
------

The header is a PCIe memory request header as the PCI Express Base Specification, Transaction Layer chapter,
defines it. We use only the fields below. DW0 sits in ``hdrN_data[127:96]``, DW1 in 95:64, DW2 in 63:32 and
DW3 in 31:0, each with the PCIe bit numbering inside its DW.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - field
     - ``hdrN_data`` bits
     - use
   * - Fmt
     - 127:125
     - 000 and 001 read (3DW, 4DW), 010 and 011 write, write = Fmt[1], 4DW = Fmt[0]
   * - Type
     - 124:120
     - 00000 for a memory request
   * - AT
     - 107:106
     - 10 for a translated request
   * - Length
     - 105:96
     - in DW, 0 means 1024
   * - Requester ID
     - 95:80
     - the requester, for every header
   * - address 63:32 (4DW)
     - 63:32
     -
   * - address 31:2 (4DW)
     - 31:2
     -
   * - address 31:2 (3DW)
     - 63:34
     - address 63:32 is 0

A header is checked when it is a memory request (Type 00000, Fmt 000 to 011) with AT = 10. Every other header
bypasses. The request covers the bytes from the address to address + 4 x Length - 1, whole DWs, whatever the
byte enables say. ``start_page`` is address[63:12]. The low add address[11:0] + 4 x Length - 1 has a carry into
the page, so ``end_page`` = ``start_page`` + carry, and a request spans one or two pages. The carry out of that
52-bit add is ``wrap``: the request runs past the top of the address space.

For example, a 3DW read at 0x1FF8 with Length 4 covers 0x1FF8 to 0x2007, so ``start_page`` is 0x1 and
``end_page`` is 0x2. A 4DW write at 0xFFFF_FFFF_FFFF_FFFC with Length 2 has ``start_page`` 0xF_FFFF_FFFF_FFFF,
the 52-bit ``end_page`` 0 and ``wrap`` = 1.


Verdict
-------

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - field
     - bits
     - value
   * - ``tag``
     - 7:0
     - ``hdrN_tag`` of the header (not the PCIe tag)
   * - ``decision``
     - 10:8
     - see below
   * - ``peer``
     - 13:11
     - peer port of the covering range for ``DEC_DIRECT``, else 0
   * - ``write``
     - 14
     - Fmt[1] for a memory request, else 0
   * - ``walked``
     - 15
     - 1 when a walk was sent for this header (see Decision rules)
   * - ``requester_low``
     - 23:16
     - Requester ID bits 7:0, for every header

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - decision
     - code
     - meaning
   * - ``DEC_DIRECT``
     - 0
     - go direct to ``peer``
   * - ``DEC_BYPASS``
     - 1
     - upstream, not a checked header
   * - ``DEC_NO_RANGE``
     - 2
     - upstream, no range of the requester covers the request
   * - ``DEC_NO_PERMIT``
     - 3
     - upstream, the covering range lacks the read or write permit
   * - ``DEC_FENCED``
     - 4
     - upstream, an invalidation of these pages is in progress
   * - ``DEC_DISABLED``
     - 5
     - upstream, ``CONTROL.enable`` is 0

Codes 6 and 7 are never sent.


Tables
------

The host keeps two tables in the top's SRAMs, through the register block. Reset does not clear them.

The range table holds 2,048 ranges of 128 bits. Range i is in 256x256 macro (i/2) mod 4, row i/8, bits
[128 x (i mod 2) +: 128], so one row of the four macros (a row group) holds ranges 8g to 8g + 7.

.. list-table:: Range entry
   :header-rows: 1
   :widths: 22 14 64

   * - field
     - bits
     - meaning
   * - ``valid``
     - 0
     -
   * - ``requester``
     - 16:1
     - Requester ID
   * - ``base_page``
     - 68:17
     - first page, address bits 63:12
   * - ``limit_page``
     - 120:69
     - last page, inclusive
   * - ``peer``
     - 123:121
     - peer port
   * - ``read_permit``
     - 124
     -
   * - ``write_permit``
     - 125
     -
   * - reserved
     - 127:126
     - written as 0

The requester index is two tables of 2,048 entries of 39 bits, one in each 2048x39 macro. A requester's entry
sits in table 0 at row ``index_hash0(requester)`` or in table 1 at row ``index_hash1(requester)``.

.. list-table:: Index entry
   :header-rows: 1
   :widths: 22 14 64

   * - field
     - bits
     - meaning
   * - ``valid``
     - 0
     -
   * - ``requester``
     - 16:1
     - Requester ID
   * - ``first_range``
     - 27:17
     - number of the requester's first range
   * - ``count_minus_one``
     - 31:28
     - the list holds ``count_minus_one`` + 1 ranges (1 to 16)
   * - reserved
     - 38:32
     - written as 0

A requester's list is ranges ``first_range`` to ``first_range`` + count - 1, modulo 2,048. A range of that list
covers a request when it is valid, its requester is the request's, ``start_page`` >= ``base_page``,
``end_page`` <= ``limit_page`` and ``wrap`` = 0. The permit of a request is ``write_permit`` for a write and
``read_permit`` for a read.


Hashes
------

All four are functions of the package. ``^`` is XOR and ``{}`` concatenation.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - function
     - value
   * - ``bank_of(r)``
     - (r[7:0] ^ r[15:8]) mod ``BANKS``, which spreads requesters evenly also when ``BANKS`` is not a power of two
   * - ``set_of(p, r)``
     - p[5:0] ^ r[5:0] ^ r[11:6], with p the header's ``start_page``
   * - ``index_hash0(r)``
     - r[10:0] ^ {6'b0, r[15:11]}
   * - ``index_hash1(r)``
     - {r[4:0], r[15:10]} ^ {5'b0, r[9:4]} ^ 11'h5A5

Every header of one requester uses one bank of its slice. For example, requester 0x1A2B has bank 1 (at
``BANKS`` = 4), set 6 for page 0x12345, index row 0x228 in table 0 and 0x741 in table 1.


Decision rules
--------------

A slice caches ranges in ``BANKS`` banks of 64 sets and 4 ways. The verdict of every header, of every kind, is
formed in stage B3 of its bank, by the first rule below that applies.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - order
     - condition
     - outcome
   * - 1
     - the header is not checked
     - ``DEC_BYPASS``
   * - 2
     - ``CONTROL.enable`` = 0
     - ``DEC_DISABLED``
   * - 3
     - a fence of the same requester stands in the slice and its pages [``first_page``, ``last_page``] overlap
       [``start_page``, ``end_page``]
     - ``DEC_FENCED``
   * - 4
     - ``wrap`` = 1
     - ``DEC_NO_RANGE``, without a walk
   * - 5
     - a valid cached way covers the request and grants its permit
     - ``DEC_DIRECT`` with that way's peer
   * - 6
     - a valid cached way covers the request without its permit
     - ``DEC_NO_PERMIT``
   * - 7
     - otherwise (a miss)
     - the header waits for a walk and is decided again when it replays

The fence compare of rule 3 uses the 52-bit ``end_page``. A wrapping request therefore overlaps only a fence
whose ``first_page`` is 0 and whose ``last_page`` is all ones, and otherwise resolves ``DEC_NO_RANGE``.

A miss allocates a miss-queue entry and sends a walk request. The walk response decides what the replay does.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - fill result
     - what follows
   * - ``FILL_GRANTED``
     - the range is written into a way of the header's set and the entry replays, normally to ``DEC_DIRECT``
   * - ``FILL_NO_RANGE``
     - the entry is marked and replays, and resolves ``DEC_NO_RANGE`` unless rule 1, 2 or 3 applies
   * - ``FILL_NO_PERMIT``
     - the entry is marked and replays, and resolves ``DEC_NO_PERMIT`` unless rule 1, 2 or 3 applies
   * - ``FILL_STALE``
     - nothing is written, and the entry replays and is decided afresh, so it can be fenced or walk again

A walk response never forms a verdict itself, and only a granted range is cached. If a replay after
``FILL_GRANTED`` finds the range gone (evicted by later fills, or cleared by a kill scan), it misses and walks
again.

``walked`` is 1 when a walk request was sent for the header, after its first lookup or after a replay that
missed. A header that joined a chain does not walk at that point, so it has ``walked`` = 0 if its replay hits,
even when its first lookup missed. Since the cache contents decide this, the testbench can predict ``walked``
only where it knows them, for example for the first header of a requester after reset (1) and for a header that
follows a completed walk of the same range (0).

With the tables unchanged since the ranges were cached, rules 5 to 7 give the same outcome as the table: the
covering range of the requester's list, if any, decides between ``DEC_DIRECT`` and ``DEC_NO_PERMIT``, and
``DEC_NO_RANGE`` results without one. The testbench can therefore predict every verdict from the tables, the
fence and ``CONTROL.enable`` without a model of the cache.


Order
-----

Verdicts leave each port in the order in which the headers of each (port, Requester ID) pair were accepted.
This holds for every header, checked or not, with the Requester ID taken from DW1 bits 31:16. The order
between different requesters on one port, and between the two ports of a slice, is free.

A header that finds an older open miss-queue entry of its port and requester (or such an allocation still in
B3 or B4) joins the queue behind it, whatever its own outcome, and is decided when it is the oldest open entry
of its chain. Replays of a chain go back to back, ahead of new headers, so a requester that streams after one
miss catches up at one header a cycle. A header that joins a chain does not walk until it replays. Two ports
with one requester form two chains, and each can walk.


Walker
------

The walker takes walk requests from the four slices round-robin, one queue of 12 requests for each slice. It
reads row ``index_hash0(r)`` of index table 0 and row ``index_hash1(r)`` of table 1. The entry with ``valid`` =
1 and the request's requester gives the list. Without one, the result is ``FILL_NO_RANGE``. The walker reads the
list a row group (eight ranges) a cycle, from the row group of ``first_range`` on, and stops at the first row
group that holds a covering range of the list. The first such range in list order is the result,
``FILL_GRANTED`` when it grants the permit of the request and ``FILL_NO_PERMIT`` when not. A list without one
gives ``FILL_NO_RANGE``. A request with ``wrap`` = 1 is never sent to the walker.

Responses go out on one fill bus, one a cycle, with ``fill_valid`` raised only for the slice that asked. The
range field of a fill is the table's 128-bit range for ``FILL_GRANTED`` and is not used otherwise.

.. list-table:: Walk request (``walk_data``)
   :header-rows: 1
   :widths: 22 14 64

   * - field
     - bits
     - meaning
   * - ``entry``
     - 3:0
     - miss-queue entry, 0 to 11
   * - ``requester``
     - 19:4
     - Requester ID
   * - ``start_page``
     - 71:20
     -
   * - ``end_page``
     - 123:72
     -
   * - ``write``
     - 124
     - selects the permit

.. list-table:: Fill (``fill_data``)
   :header-rows: 1
   :widths: 22 14 64

   * - field
     - bits
     - meaning
   * - ``entry``
     - 3:0
     - the entry of the walk request
   * - ``result``
     - 5:4
     - ``FILL_STALE`` 0, ``FILL_GRANTED`` 1, ``FILL_NO_RANGE`` 2, ``FILL_NO_PERMIT`` 3
   * - ``range``
     - 133:6
     - range entry, its bit 0 at ``fill_data`` bit 6


Invalidation, fence and drain
-----------------------------

An invalidation removes cached ranges of one requester and waits until no direct request issued under them
can still be in flight. The host changes the tables first and then sends the command.

.. list-table:: Invalidation command (``inv_data``)
   :header-rows: 1
   :widths: 22 14 64

   * - field
     - bits
     - meaning
   * - ``id``
     - 7:0
     - returned on ``inv_done_id``
   * - ``operation``
     - 11:8
     - ``INV_OP_PAGES`` (0) for a page range, any other value for all pages
   * - ``requester``
     - 27:12
     - Requester ID
   * - ``first_page``
     - 79:28
     - first page
   * - ``page_count``
     - 95:80
     - number of pages, 0 for all pages

The fence control accepts one command at a time and forms the fence: the requester, ``first_page`` and
``last_page`` = ``first_page`` + ``page_count`` - 1, saturating at all ones. With ``page_count`` = 0, or any
operation other than ``INV_OP_PAGES``, the fence covers pages 0 to all ones.

.. list-table:: Fence (``fence_data``)
   :header-rows: 1
   :widths: 22 14 64

   * - field
     - bits
     - meaning
   * - ``requester``
     - 15:0
     - Requester ID
   * - ``first_page``
     - 67:16
     -
   * - ``last_page``
     - 119:68
     - inclusive

Each slice has one epoch bit. For each port it keeps a tag table of 256 entries {outstanding, epoch} and two
9-bit drain counters, one for each epoch. A direct verdict counts its epoch's counter up at B3, and the
verdict's epoch is stamped on its tag, marked outstanding, when it leaves ``verdictN``. A retire of an
outstanding tag clears it and counts its epoch's counter down. A retire of a tag that is not outstanding
changes nothing and pulses ``stray_retireN``, which sets a sticky bit in ``STATUS``.

The fence runs as follows.

1. At the command's transfer (edge h) ``inv_ready`` falls. ``STATUS[8]`` is set three cycles later.
2. The fence control sends ``fence_start`` with ``fence_data`` to every slice through the transport stages
   that also carry the fills, so fills and the fence reach each slice in the order in which they entered its
   stages.
   The walker answers ``FILL_STALE`` to every walk of the fenced requester that has read the tables when the
   fence starts, even when the answer leaves after the lift, since such a walk may have read them before the
   host changed them. A walk that reads the tables while the fence stands reads the changed tables and is
   answered from them. The walker sees the fence up to five cycles before a slice does, so a stale answer can
   reach a slice that holds no fence yet, and its entry replays and walks again.
3. At ``fence_start`` a slice flips its epoch and loads the fence for rule 3 in the same cycle. It cancels
   every fill of the fenced requester that waits in the slice, including one that arrives in the same cycle as
   ``fence_start``, and the entry replays as on ``FILL_STALE``. A fill whose read-modify-write has begun
   finishes its write, and a fill that arrives later is written.
4. Each bank then runs a kill scan. It reads all 64 sets and clears the valid bit of every way of the fenced
   requester whose [``base_page``, ``limit_page``] overlaps the fence, judged by the scan's own read of the
   set (a way that was not valid then is left alone). A pending scan takes idle bank cycles,
   and at least one bank cycle in eight under any load, so a scan ends within 512 cycles.
5. ``fence_done`` of a slice is 1 while it holds a fence whose scans are done and whose old-epoch counters of
   both ports are 0. It is 0 after ``fence_lift`` and after reset.
6. The fence control ignores ``fence_done`` for 12 cycles after ``fence_start``, then waits until all four are
   1. It then sends ``fence_lift``, and ``inv_done_valid`` rises one cycle later with ``inv_done_id`` = ``id``.
7. ``STATUS[8]`` clears three cycles after the completion's transfer. ``inv_ready`` rises at the earliest in the
   cycle after that transfer, and the next command can be accepted.

Seen from the ports, with h the edge of the command's transfer and d the first edge at which
``inv_done_valid`` is 1:

- At d, every direct verdict that left any port before h has been retired, and so has every direct verdict of
  the fenced requester whose pages overlap the fence and that left any port before d.
- A checked header of the fenced requester whose pages overlap the fence, accepted at edge h + 8 or later,
  whose verdict leaves before d, gets ``DEC_FENCED`` (when ``CONTROL.enable`` = 1).
- Such a header accepted before h + 8, or whose verdict leaves at d or later, gets ``DEC_FENCED`` or the
  outcome of the tables. A header accepted at d + 8 or later is not fenced by this command.
- Completion waits for the retire of every direct verdict formed before the fence reached its slice, of any
  requester, including verdicts still waiting in an output queue. ``inv_done_valid`` rises within 600 cycles
  of h or within 32 cycles of the last retire that it waits for, whichever is later. With every bank idle
  and nothing to wait for, it rises 89 cycles after h (the kill scan's 64 set reads and a fixed path).

A miss of the fenced requester does not wait for the lift. Its walk is answered from the changed tables, and its
replay is decided by the rules of Where requests meet, so outside the fence it gets the verdict of the tables. A
range that such a walk fills can stay cached after completion, and it comes from the changed tables.


Events and statistics
---------------------

A slice raises ``eventsN`` for one cycle after each verdict transfer on its port N. The top counts them.

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - event
     - bit
     - set when
   * - ``checked``
     - 0
     - decision is not ``DEC_BYPASS``
   * - ``direct``
     - 1
     - decision is ``DEC_DIRECT``
   * - ``upstream``
     - 2
     - decision is not ``DEC_DIRECT``
   * - ``missed``
     - 3
     - ``walked`` = 1
   * - ``fenced``
     - 4
     - decision is ``DEC_FENCED``


Registers
---------

The register block lives in the ``clk`` domain behind a four-phase request and acknowledge, synchronized both
ways. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds all four until
``reg_ack``, which is 1 for one ``reg_clk`` cycle and carries ``reg_rdata`` for a read. The host lowers
``reg_req`` in the cycle after ``reg_ack`` and keeps it low for at least one cycle before the next access. An
access is acknowledged only after it has taken effect in the ``clk`` domain, a table command included, and
outside resets within 32 ``reg_clk`` cycles of ``reg_req``. The walker serves a waiting table command before it starts another
walk.

Registers are 32 bits at word addresses. Unmapped word addresses read 0 and ignore writes. The effect of an
address with ``reg_addr[1:0]`` other than 0 is not specified. Bits not listed read 0 and ignore writes. Every
register below is cleared by ``rst_n`` and kept through ``reg_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 10 52

   * - address
     - register
     - bits
     - access
     - function
   * - 0x0000
     - ``CONTROL``
     - 0
     - rw
     - ``enable``. While 0, every checked header gets ``DEC_DISABLED``
   * - 0x0004
     - ``STATUS``
     - 7:0
     - w1c
     - bit N is set by a stray retire on port N, a few cycles after the retire, so a read issued 16 ``clk``
       cycles or more after it returns 1
   * -
     -
     - 8
     - ro
     - an invalidation is in progress
   * -
     -
     - 9
     - w1c
     - A1: set when a ``DEC_FENCED`` verdict leaves any port (see Stepping A1). A0: reads 0, ignores writes
   * - 0x0010
     - ``INDEX_SELECT``
     - 11:0
     - rw
     - bit 11 table, bits 10:0 row
   * - 0x0014
     - ``INDEX_DATA0``
     - 31:0
     - rw
     - index entry bits 31:0
   * - 0x0018
     - ``INDEX_DATA1``
     - 6:0
     - rw
     - index entry bits 38:32
   * - 0x001C
     - ``INDEX_COMMAND``
     - 1:0
     - wo
     - 1 writes the entry from the data registers, 2 reads it into them
   * - 0x0020
     - ``RANGE_SELECT``
     - 10:0
     - rw
     - range number
   * - 0x0024 to 0x0030
     - ``RANGE_DATA0`` to ``RANGE_DATA3``
     - 31:0
     - rw
     - range bits 31:0, 63:32, 95:64 and 127:96
   * - 0x0034
     - ``RANGE_COMMAND``
     - 1:0
     - wo
     - 1 writes the range from the data registers, 2 reads it into them
   * - 0x0100 + 0x20 N + 4 k
     - counters
     - 31:0
     - ro
     - port N, k = 0 checked, 1 direct, 2 upstream, 3 missed, 4 fenced

Every reset value is 0. A command register reads 0, and a write with bits 1:0 equal to 0 or 3 does nothing. A
range write reads the 256-bit row, replaces the selected half and writes the row back, so the other range of
the row is kept. A stray retire in the same cycle as a write of one to its ``STATUS`` bit leaves the bit set.

Counters are 32 bits and wrap. Each counts the events of its port, and a read returns one cycle's value of the
whole counter. An event reaches its counter a few cycles after the verdict transfer, so a read issued 16
``clk`` cycles or more after the last transfer returns the exact count. A change of ``CONTROL.enable`` applies
to every header accepted after its ``reg_ack``. Headers accepted earlier can see either value.


Resets
------

``rst_n`` and ``reg_rst_n`` are active low and asserted asynchronously. Each is released through a
synchronizer in its domain (each slice and the invalidation port have their own for ``rst_n``), and the flops take the synchronized reset
through D, so the clock of the domain must run while its reset is asserted. A reset takes effect at the first
edge of its clock after the assertion reaches the logic. ``rst_n`` crosses the die in up to 1.418 ns, two
``clk`` cycles, so at a port far from the ``rst_n`` pin it takes effect at one of the first three edges after
the assertion at the pin; a bench that asserts it between edges sees the first. Until that edge every port keeps
its values. A transfer completed at the edge where it takes effect is lost with the rest of the state.
From then on until the release, no port accepts a transfer while the logic behind it is in reset:
``hdrN_ready``, ``inv_ready``, ``verdictN_valid`` and ``inv_done_valid`` are 0, retires are ignored, and
``reg_ack`` is 0 (for ``rst_n`` alone, except an acknowledge already on its way, within three ``reg_clk``
cycles of the assertion). The walk and fill valids inside the top are 0 as well. ``hdrN_ready`` and
``inv_ready`` are 1 within 8 ``clk`` cycles after the release of ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - clears
     - keeps and requires
   * - ``rst_n`` alone
     - every slice (pipelines, banks' valid bits, miss queue, output queues, tag tables, drain counters, epoch,
       fence), the walker, the fence control and the registers, so ``CONTROL.enable`` is 0 afterwards
     - the index and range tables. Headers accepted before the reset get no verdict, and the switch discards
       them. A command in progress gets no completion, and needs none, because the reset clears every cached
       range and outlasts every direct request issued before it. A register access in progress, or requested
       during the reset, is acknowledged exactly once: by an acknowledge already on its way, or after the
       release. A table write that was done before the reset took effect is not carried out again, and its
       acknowledge comes after the release unless it was already on its way. Any other access that was not
       acknowledged is carried out after the release against the reset state
   * - ``reg_rst_n`` alone
     - the ``reg_clk`` side of the register port
     - every register and all traffic. An access in progress is not acknowledged, and may or may not have
       taken effect. The ``clk`` side finishes or drops its half when it sees the request low, and the
       ``reg_clk`` side starts no access until the ``clk`` side's acknowledge is low. The host repeats the
       access after the release. A request that the host keeps up through the reset is taken after the
       release as that repeat

Minimum lengths:

- ``rst_n`` stays asserted until the switch has retired or discarded every direct request issued before the
  reset, and for at least 4 ``clk`` cycles and 4 ``reg_clk`` cycles. A later invalidation therefore cannot
  complete while such a request is still in flight. A retire that arrives after the release for a tag issued
  before the reset is counted as stray.
- ``reg_rst_n`` stays asserted for at least 4 ``reg_clk`` cycles plus 4 ``clk`` cycles, so that the ``clk``
  side sees the request low.

Both resets may be asserted together, each for its own minimum length. ``test_mode`` = 1 bypasses the
synchronizers for scan.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two lanes and one bank in one cycle
     - one lane wins and the other offers again in the next cycle. In A0 lane 0 (port 2s) always wins, so lane
       1 can wait as long as lane 0 keeps offering that bank. In A1 the lane that holds the bank's priority
       wins, and the priority then passes to the other lane (see Stepping A1). In both, replays, fills and
       scans take the bank cycle before either lane, and each lane offers its two oldest decoded headers, the
       younger only to a bank other than the older's
   * - results of several banks for one port in one cycle
     - all enter the output queue, in a free order (they belong to different requesters)
   * - a lookup and a fill on one set
     - the lookup sees the set wholly before or wholly after the fill, because valid bits are sampled in the
       cycle of the SRAM read and the fill writes the row and sets the valid bit in a bank cycle of its own.
       A lookup that reads the set before the fill does not see the new range. One range can end up in two ways
       of a set, which give the same verdict and are both cleared by a scan
   * - two fills on one row
     - one read-modify-write a bank at a time, so the second reads the row after the first has written it. It
       takes the first invalid way, else the pseudo-LRU victim
   * - an invalidation and a walk
     - a walk of the fenced requester that had probed and not yet answered when the fence started is answered
       ``FILL_STALE``, even after the lift, because it may have read the table before the host changed it. A
       walk that probes later, while the fence stands, is answered from the changed tables. Walks of other
       requesters are not affected
   * - an invalidation and a fill
     - a fill of the fenced requester that reaches the slice before or with ``fence_start`` is cancelled
       unless its read-modify-write has begun, in which case the write finishes before the bank's scan reads
       any set. Fills of other requesters go on during the scan, in a free order against it. A fill that takes,
       as its victim, a way that the scan has just read and is about to clear loses its new entry, which costs
       its requester one more walk
   * - an invalidation and a replay
     - a replay decided at B3 before the fence is loaded belongs to the old epoch, and a direct one is waited
       for. After, rule 3 applies
   * - a second invalidation
     - ``inv_ready`` stays 0 until the first command's completion transfer, so commands are served one at a
       time in order
   * - an invalidation with ``CONTROL.enable`` = 0
     - rule 2 comes first, and the fence runs and completes as usual
   * - a retire and its verdict
     - the retire may come at any edge after the verdict's transfer and is counted. The switch reuses a tag
       only after its verdict and, for a direct verdict, its retire
   * - a register write and a walk reading that table entry
     - serialized on the SRAM port, so the walk sees the entry wholly old or wholly new. The order is free
   * - a table change and cached ranges
     - cached copies stay until an invalidation that covers them completes. Until then, a verdict can follow
       the old or the new table
   * - a counter read and new events
     - the order is free


Host and switch rules
---------------------

The checker relies on these rules. Where one is broken, the verdict is not specified.

- The valid ranges of one requester must not overlap, and software keeps this true during table updates. With
  this rule the covering range is unique.
- A requester has at most one valid index entry in the two tables.
- After changing or removing a range or an index entry, the host sends an invalidation that covers the
  affected pages. Adding a range needs none, because only granted ranges are cached.
- A list of more than eight ranges starts at a multiple of eight, so a walk reads at most two row groups. Any
  other placement works, more slowly.
- The switch retires each direct request once, when it leaves its egress, and reuses a tag on a port only
  after the tag's verdict and, for a direct verdict, its retire.


Performance
-----------

A checked header that hits without a bank conflict or pending miss, accepted at edge 0, raises
``verdictN_valid`` at edge 7, so the verdict can be taken at edge 8 at the earliest. The limit is 8. A miss with
an idle walker takes about 30 cycles.

Each slice accepts at least 1.7 headers a cycle when both its ports offer a header every cycle, every verdict
ready is 1, 32 or more requesters a slice are spread evenly over its banks and 95% of checked headers hit. At
``BANKS`` = 2 the figure is about 1.5. Fewer requesters lower the figure, to about 1.6 with 8, because every
header that follows a miss of its requester on one port joins its chain and holds a miss-queue reservation, so a
slice with few requesters stalls behind its misses. Backpressure on one port's verdicts stops only that port,
because a header enters the bank pipelines only with an output-queue credit of its port (16 a port) and a
reserved miss-queue entry.

A slice has 12 miss-queue reservations. In a cycle in which the lanes offer more headers than there are free
reservations, the older header of each lane comes before any younger one, and between the lanes the first place
alternates from cycle to cycle. Counting the edges of ``clk`` from the first one at which ``rst_n`` is 1 at the
slice (edge 0), lane 0 (port 2s) has first place in the cycles that end at even edges and lane 1 in those that end
at odd edges. ``rst_n`` reaches the four slices up to 1.4 ns apart, so two slices may count from edges one apart.
A header accepted at edge e by a lane that holds no other header asks for its reservation in the cycle that ends
at edge e + 2.

Each set of a bank keeps a pseudo-LRU tree of three bits t. Its value after ``rst_n`` is never used, because the
fills that make all four ways valid rewrite every bit of it. A fill takes the first invalid way; with all four
valid it takes way {1, t[2]} if t[0] is 1 and way {0, t[1]} if it is 0. A fill's write and every hit
(rule 5 or 6) touch their way w: t[0] becomes !w[1], and t[2] (if w[1] is 1) or t[1] (if it is 0) becomes !w[0].
For example, after reset a set whose ways were filled in the order 0, 1, 2, 3 with no hit between has all three
bits at 0 and gives up way 0 next.

A fill waits for bank cycles that no lane takes. When lookups take every cycle of its bank, the fill takes the bank
for at most two cycles for its read and at most two for its write, and the write's cycles begin 16 cycles or more
after the read's. Neither lane is granted the bank in those cycles.


Scan
----

Slice chains 0 to 7 run through slices 0, 1, 2 and 3 in turn. At the top, ``scan_in[7:0]`` feeds slice 0,
slice 3 drives ``scan_out[7:0]``, and the top's own ``clk`` flops follow slice 3 on the same chains. Chain 8 is
the ``reg_clk`` domain. The RTL ties ``scan_out`` to 0, and the flow inserts the chains. ``scan_en`` also drives
the test enable of every clock gate.


Stepping A1
-----------

Stepping A1 changes two things that can be seen at the ports. The arbitration between the two lanes of a bank
becomes round-robin, so lane 1 no longer waits behind a streaming lane 0, and ``STATUS[9]`` becomes a sticky
bit that records a ``DEC_FENCED`` verdict. Every other rule of this document holds in both steppings. The
arbitration changes only the order between the two ports of a slice and the time that a header waits; A0's
fixed order is given under "Where requests meet", and no rule of the verdicts depends on it.

Lane arbitration
~~~~~~~~~~~~~~~~

Each bank of each slice has its own arbiter at I2 between lane 0 (slice port 0, top port 2s) and lane 1 (top
port 2s+1). A lane asks for the bank when its older header, or its younger one, goes to that bank and has its
output credit and miss-queue reservation. A held cycle is one in which a replay, a fill or a kill-scan read
takes the bank, and in it the arbiter grants neither lane. In A1 each arbiter keeps one priority bit, which
names lane 0 after ``rst_n`` in every bank.

.. list-table::
   :header-rows: 1
   :widths: 16 34 22 28

   * - stepping
     - cycle of the bank
     - grant
     - priority for the next cycle
   * - A0
     - not held
     - lane 0 if it asks, else lane 1
     - (none kept)
   * - A1
     - held
     - none
     - unchanged
   * - A1
     - not held, one lane asks
     - that lane
     - unchanged
   * - A1
     - not held, both lanes ask
     - the lane that has priority
     - the other lane

For example, lane 0 wins bank 2 in cycle 9 while lane 1 also asks. Both lanes then ask for bank 2 in cycles 10
to 13, and a replay holds cycle 12. The grants are lane 1 in cycle 10, lane 0 in cycle 11, none in cycle 12
and lane 1 in cycle 13. In A1 a lane that asks therefore waits for at most one grant to the other lane, plus
the held cycles in between.

Seen from the ports, we take an incast load: both ports of a slice offer a header in every cycle, every header
is checked and goes to a requester of one bank and hits, every ``verdictN_ready`` is 1, and no fill, replay or
scan runs in that bank. Each lane then asks in every cycle with its older header alone.

- In A0 port 2s has a header accepted every cycle, and port 2s+1 has none accepted as long as port 2s keeps
  offering.
- In A1 the bank grants the lanes in turn, so each port has a header accepted every second cycle. From the 32nd
  cycle of the load on, the interval between two headers accepted on one port is at most 2 cycles, and over any
  window of 1,000 cycles or more each port has 45% to 55% of the headers that the slice accepted.

Fenced status bit
~~~~~~~~~~~~~~~~~

``STATUS[9]`` records that a standing fence sent a request upstream. It is set by every transfer of a
``DEC_FENCED`` verdict on any of the eight ports and stays set until the host writes one to it. In A0 it reads
0 and writes to it are ignored.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - event
     - effect on ``STATUS[9]`` in A1
   * - ``DEC_FENCED`` verdict transfer at edge t on port N
     - set at edge t + 3, the edge at which the fenced counter of port N counts that verdict. A fenced verdict
       that waits behind ``verdictN_ready`` = 0 sets nothing until its transfer
   * - any other verdict, a stray retire, an invalidation
     - none
   * - write with ``reg_wdata[9]`` = 1
     - cleared at the ``clk`` edge at which the write takes effect, which comes before its ``reg_ack``. Bits 7:0
       follow their own rule
   * - write with ``reg_wdata[9]`` = 0
     - none, whatever the other bits
   * - set and clear at the same edge
     - stays set
   * - ``rst_n``
     - cleared (reset value 0)
   * - ``reg_rst_n`` alone
     - none

A read returns the bit as it stands in the ``clk`` domain when the access is carried out. Seen from the ports,
with the last write of one to bit 9 (or the release of ``rst_n``) taken as the last clear:

- the read returns 1 when a ``DEC_FENCED`` verdict transfer came after the last clear's ``reg_ack`` and 16
  ``clk`` cycles or more before the read's ``reg_req`` rose,
- it returns 0 when no ``DEC_FENCED`` verdict transfer came since the last clear's ``reg_req`` rose and that
  clear's ``reg_ack`` came before the read's ``reg_req`` rose,
- otherwise it may return either value. In particular a ``DEC_FENCED`` verdict transfer between the rise of a
  clear's ``reg_req`` and its ``reg_ack`` may be cleared by it or not, and one after the ``reg_ack`` is kept.

The bit follows the verdicts that actually leave. Where the Invalidation section leaves a header free to get
``DEC_FENCED`` or the outcome of the tables, the bit is set exactly when it got ``DEC_FENCED``.
