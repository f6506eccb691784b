Interface of the dirty-line tracker cluster
===========================================

The block ``dlt_cluster`` records, for each of four cache slices, which lines
are dirtied in the current epoch. After an epoch flip it walks the lines that
were dirtied in the closing epoch and asks each slice to clean them. A Bloom
filter per epoch parity answers page queries from the checkpoint engine. This
note gives what is seen at the ports and registers. The partition
``dlt_tracker`` is placed four times and is not seen from outside the block.

All figures are in cycles of ``clk`` unless a time is given. A transfer on a
valid/ready port completes in the cycle in which both are high, and the
receiver samples it at the rising edge that ends that cycle. Until its
transfer completes, a slice or the engine may lower valid or change the data.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 909 ps (1.1 GHz). Every port except APB is timed to it.
   * - ``rst_n``
     - in
     - Core reset, active low, may be asserted at any time. Sampled by a
       two-flop synchronizer on ``clk``.
   * - ``pclk``
     - in
     - APB clock, 10 ns, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low, may be asserted at any time. Sampled by a
       two-flop synchronizer on ``pclk``.
   * - ``scan_en``, ``test_mode``
     - in
     - Held low in functional use.
   * - ``scan_in[22:0]``, ``scan_out[22:0]``
     - in, out
     - Scan chains. Chains 0 to 19 belong to the partitions (five each, slice
       ``s`` owns chains ``5s`` to ``5s+4``), 20 and 21 to the top's ``clk``
       domain and 22 to the ``pclk`` domain. ``scan_out`` is low in
       functional use.

``pclk`` may stop between accesses. Both clocks must run while either reset
is asserted. Each reset must stay
asserted for at least 40 ns (four ``pclk`` periods), which covers its own
synchronizer, the synchronizer into the other domain and the reset pipeline of
the partitions.

Reset of the core alone
~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` clears every queue, pipeline, counter and filter of the ``clk``
domain. The epoch number returns to 0 (parity 0). Reset is synchronous, so the
block reacts only at ``clk`` edges:

* Let edge 0 be the first rising edge of ``clk`` at which ``rst_n`` is low.
  The edges below assume that the synchronizer's first stage takes the low
  level at edge 0. When ``rst_n`` falls within the setup window of edge 0,
  that stage may resolve high, and every ``clk`` edge below comes one later.
  From edge 6 on, until the reset has ended, ``slc<s>_ev_ready``,
  ``slc<s>_cr_valid``, ``qry_req_ready`` and ``qry_rsp_valid`` are low, so no
  transfer completes. A transfer that completes before edge 6 is accepted and
  then lost with the rest of the state. These outputs change only just after
  ``clk`` edges, never directly from ``rst_n``.
* ``qry_req_ready`` is low from edge 1 on, so the last query is taken at
  edge 1. The reset clears the query logic at edge 2, so the last response
  comes at edge 2. The queries taken at edges 0 and 1 and at the edge before
  edge 0 are not answered.
* After ``rst_n`` rises, ``slc<s>_ev_ready`` rises within 12 cycles. Events
  are queued at once but are committed only after the partitions have written
  zero to every row of their state and count memories (256 cycles).
* ``qry_req_ready`` rises once both Bloom filters have been cleared (128
  cycles), at most 300 cycles after ``rst_n`` rises.
* Status bit ``INIT_BUSY`` is high from reset until both initialisations have
  ended. A flip or clear command is refused while it is high.
* The APB side samples ``rst_n`` with its own two-flop synchronizer on
  ``pclk``. Let edge 0 be the first rising edge of ``pclk`` at which
  ``rst_n`` is low, and edge ``R`` the first at which it is high again. An
  access ends at the edge at which the master samples ``apb_pready`` high.
  Every access that starts after the reset is seen and ends from edge 3 (4
  when ``rst_n`` falls within the setup window of edge 0) up to edge ``R+2``
  (``R+3`` when ``rst_n`` rises within the setup window of edge ``R``) sees
  the core in reset: ``STATUS`` reads with only
  ``CORE_RESET`` set, ``ID`` reads normally, and any other access ends with
  ``PSLVERR`` and executes nothing. An access that was already waiting for
  the core ends at edge 3 at the latest, or at edge 4 when ``rst_n`` falls
  within the setup window of edge 0. If the reset ends it, it ends with
  ``PSLVERR`` and read data zero, whichever register it addresses, ``STATUS``
  included. One that ends before then keeps the core's response, and
  whatever its command did in the core is cleared by the reset.

Reset of the APB interface alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``presetn`` resets the APB slave and both halves of the command handshake.
The core keeps running. The slave sees the reset from the second rising edge
of ``pclk`` at which ``presetn`` is low, or the third when ``presetn`` falls
within the setup window of the first, and the core half of the handshake from
the second or third rising edge of ``clk`` in the same way. A command that
the slave took before ``presetn`` fell, or takes at the first ``pclk`` edge
after it, executes at most once and its response is lost. One taken later is
cancelled. A command is never executed twice and no command is executed that
was not written. After an APB
reset, software must read ``EPOCH`` and ``STATUS`` before it repeats a
command. The counters and the epoch state are in the core and are not reset.

Slice ports
-----------

Slice ``s`` (0 to 3) has four bank event ports and one clean-request port.
Slices 0 and 1 are on the west edge, 2 and 3 on the east edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``slc<s>_ev_valid[3:0]``
     - in
     - One valid per bank
   * - ``slc<s>_ev_ready[3:0]``
     - out
     - One ready per bank, from a register
   * - ``slc<s>_ev_data[203:0]``
     - in
     - Bank ``b`` uses bits ``51b+50`` to ``51b``
   * - ``slc<s>_cr_valid``
     - out
     - Clean request valid, from a register
   * - ``slc<s>_cr_ready``
     - in
     - Clean request ready
   * - ``slc<s>_cr_data[14:0]``
     - out
     - Clean request, from a register

Bank event (51 bits, bank ``b`` at offset ``51b``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 50:42
     - ``set``
     - Set of the bank, 0 to 511
   * - 41:38
     - ``way``
     - Way, 0 to 15
   * - 37:36
     - ``op``
     - 0 dirty, 1 clean, 2 invalidate, 3 reserved
   * - 35:0
     - ``page``
     - Physical page number of the line

Clean request (15 bits): ``bank`` in bits 14:13, ``set`` in bits 12:4 and
``way`` in bits 3:0.

Event rules
~~~~~~~~~~~

Each line has a state: clean, dirty in parity 0 or dirty in parity 1. Let
``p`` be the parity of the current epoch and ``q`` the other one. An event
takes effect in the cycle in which its bank commits it, and it belongs to the
epoch that is current then.

.. list-table::
   :header-rows: 1

   * - Op
     - Line before
     - Line after
     - Effect
   * - dirty
     - clean or dirty in ``q``
     - dirty in ``p``
     - First-dirtying event: logged, page sent to the filter of ``p``
   * - dirty
     - dirty in ``p``
     - dirty in ``p``
     - None
   * - clean, invalidate
     - dirty in ``p`` or ``q``
     - clean
     - None seen at the ports
   * - clean, invalidate
     - clean
     - clean
     - None
   * - reserved
     - any
     - unchanged
     - None

Every event is accepted, including reserved ones.

Throughput and order
~~~~~~~~~~~~~~~~~~~~

Each bank port accepts one event a cycle while its queue has room (the queue
holds ``INGRESS_DEPTH`` events, 16 as built), and each bank commits one
operation every other cycle. With every port offering an event in every cycle,
the block accepts eight events a cycle in the long run. Events of one bank
port are committed in the order in which they were accepted, so back-to-back
events to one set, one row or one line are legal and take effect in order.
Events of different banks are independent.

A first-dirtying event needs a place in its partition's page queue. When the
page queue is full the bank holds the event in its queue, so no page is ever
dropped, and the event rate falls to the rate at which the top inserts pages
(one a cycle over the whole block). How that rate is shared among the banks
of a partition is free.

During a walk a bank gives one slot in four to a waiting probe, so each bank
port then accepts at least 0.375 events a cycle.

Clean requests
~~~~~~~~~~~~~~

After a flip, each partition walks the closing epoch (parity ``q``). For every
line that is still dirty in ``q`` when the walker reaches it, the line becomes
clean and one clean request for it is sent on ``slc<s>_cr_``. A line that was
cleaned or dirtied again since the flip is skipped. The order of clean
requests within a slice is free, and each such line is requested exactly once
per walk. Clean requests are sent only by a walk.

The walker normally reads the closing epoch's location log, which holds the
first 512 first-dirtying events of that epoch in each partition. The 513th and
later first-dirtying events of an epoch are not logged and set that epoch's
overflow flag. The walk then scans every row of the four banks instead, which
finds the same lines. ``STATUS.WALK_OVERFLOW`` shows the flag of the last
walk.

A walk ends when every clean request has been accepted by the slice and every
page of the closing epoch has left the partition. ``slc<s>_cr_ready`` may be
held low for any time. Events keep flowing while it is low, because a probe is
started only when the clean-request queue (32 entries) has room for every line
that it can clean. Once ``slc<s>_cr_valid`` is high, it and
``slc<s>_cr_data`` hold until the slice takes the request, unless the core is
reset.

Query port
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``qry_req_valid``
     - in
     - Query valid
   * - ``qry_req_ready``
     - out
     - Query ready. High whenever the core is out of reset and both Bloom
       filters have been cleared.
   * - ``qry_req_page[35:0]``
     - in
     - Page number
   * - ``qry_req_parity``
     - in
     - Parity of the filter to read
   * - ``qry_rsp_valid``
     - out
     - High for one cycle, four cycles after the request's transfer
   * - ``qry_rsp_hit``
     - out
     - 1 when the page may have been dirtied in that parity's epoch

A query accepted in cycle ``n`` is answered in cycle ``n+4``, so responses
come in order, one per request, and the engine can issue one query a cycle.

The filter of each parity is a Bloom filter with four hashes. A page ``x``
(36 bits) has four indices ``h_k(x)``, ``k`` = 0 to 3, of 13 bits each. Bit
``j`` of ``h_k(x)`` is the XOR of the bits of ``x AND M(13k+j)``, where
``M(i)`` is bits 42:7 of the 64-bit product ``0x9E3779B97F4A7C15 * (i+1)``,
taken modulo 2^64. Index bits 12:6 select the row and bits 5:0 the bit in a
128 x 64 memory, one memory per hash and parity. An insert sets the four bits
of its page. A query hits when all four bits of its page are set.

A page is inserted after its first-dirtying event commits, once it has passed
the partition's page queue, the page stream to the top and the top's merge
buffer. A query sees every insert whose memory write comes no later than the
query's memory read. In particular, a query hits for every page of a
first-dirtying event that was committed before the partitions and the top
reported idle (``STATUS.EVENTS_IDLE`` all ones and ``STATUS.PAGES_IDLE``).
Queries and inserts may meet on one row in the same cycle. The query then
reads every bit of the row correctly, including the bit that is being set.

A page that equals the page of the partition's previous first-dirtying event
of the same parity is not inserted again, because it is already in the
filter. This memory of the previous page is forgotten at every flip and at
reset. Of two first-dirtying events that commit in one cycle, bank 0's comes
before bank 1's and bank 2's before bank 3's.

While a clear of parity ``x`` runs, a query of parity ``x`` returns hit. A
Bloom filter may report a hit for a page that was never inserted, but it never
misses a page that was inserted since its last clear.

APB registers
-------------

The APB3 slave (``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``,
``apb_pready``, ``apb_pslverr``) runs on ``pclk``. Accesses to registers that
live in the core cross to ``clk`` and back, so ``apb_pready`` stays low for a
few ``pclk`` cycles. ``apb_paddr[1:0]`` is ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x444C5401
   * - 0x004
     - ``CMD``
     - WO
     - Commands, see below. Reads return 0.
   * - 0x008
     - ``STATUS``
     - RO
     - Status, see below
   * - 0x00C
     - ``EPOCH``
     - RO
     - Epoch number, 32 bits, 0 after reset. Its bit 0 is the current parity.
   * - 0x010
     - ``PAGES``
     - RO
     - Pages inserted into either filter
   * - 0x014
     - ``CLEANS``
     - RO
     - Clean requests accepted by the slices
   * - 0x018
     - ``QUERIES``
     - RO
     - Queries accepted
   * - 0x01C
     - ``HITS``
     - RO
     - Queries answered with hit
   * - 0x020
     - ``OVERFLOWS``
     - RO
     - Walks that ended with their partition's ``WALK_OVERFLOW`` set, summed
       over the four partitions. Planned, see below.

Counters are 32 bits, wrap, and are cleared by reset of the core and by the
``CLRCNT`` command. A counter read executes in one core cycle and returns the
count at the start of that cycle. A ``CLRCNT`` executes in one core cycle,
and the counts read 0 from the next cycle on: what would have been counted in
the cycle of a ``CLRCNT`` is lost. A write to a read-only register, an access to any other
offset, and a command value other than those below end with ``PSLVERR`` and
change nothing. A read that ends with ``PSLVERR`` returns 0.

``CMD`` values:

.. list-table::
   :header-rows: 1

   * - Value
     - Command
     - Refused with ``PSLVERR`` when
   * - 1
     - ``FLIP``: start the next epoch
     - ``INIT_BUSY``, ``CLEAR_BUSY``, any ``WALK_BUSY``, or the filter of the
       next parity is not clear (``FILTER_CLEAR``)
   * - 2
     - ``CLEAR``: clear the filter of the closing parity (not the current
       one), 128 cycles
     - ``INIT_BUSY``, ``CLEAR_BUSY``, any ``WALK_BUSY``, or a page of the
       closing parity waits at the top
   * - 4
     - ``CLRCNT``: clear the counters
     - never

A ``FLIP`` that is accepted in core cycle ``T`` increments ``EPOCH``. Every
bank commits with the new parity from cycle ``T+3``. Every partition then
walks the closing epoch, and its ``WALK_BUSY`` bit is high from the response
of the command until the walk ends. Events that were accepted before the flip
but commit from ``T+3`` on belong to the new epoch. To close an epoch with
every accepted event in it, software stops the slices' traffic, waits until
``EVENTS_IDLE`` is all ones, and then flips.

``OVERFLOWS``
~~~~~~~~~~~~~

``OVERFLOWS`` is planned as a functional ECO on a routed top, so that
software that sizes epochs can count the walks that overflowed between two
reads. No release has it yet: every release up to 1.3 answers offset 0x020
like any other unused offset, with ``PSLVERR`` and read data 0.

* A walk of partition ``s`` ends in the last core cycle in which bit ``s``
  of ``WALK_BUSY`` is high. If bit ``s`` of ``WALK_OVERFLOW`` is set in that
  cycle, the walk is counted: ``OVERFLOWS`` is one higher from the next
  cycle on. ``WALK_OVERFLOW`` holds the flag of the walk until the next walk
  of the same partition starts, so a read of ``STATUS`` after the walk shows
  the flag that was counted.
* Walks of several partitions that end in the same cycle are all counted in
  that cycle, up to four.
* A read in the cycle of an increment returns the count before it; the next
  read returns the count after it.
* A walk that ends in the cycle in which ``CLRCNT`` executes is not counted,
  as for the other counters. One that ends in the next cycle is.
* From ``0xFFFFFFFF`` the count wraps to 0, or to 1, 2 or 3 when several
  walks end together.
* A reset of the core clears ``OVERFLOWS`` and ``WALK_OVERFLOW`` and ends
  every walk without counting it. A read that ends before the reset reaches
  the APB side (`Reset of the core alone`_) keeps the core's response, the
  count before the reset. A read that ends from edge 3 (or 4) up to edge
  ``R+2`` (or ``R+3``) of the reset ends with ``PSLVERR``. The first read after
  that returns 0, since no flip is accepted while ``INIT_BUSY`` is high.
* A reset of the APB interface alone leaves ``OVERFLOWS`` as it is. Walks
  that end during it are counted, and a read after it returns the count.
* ``WALK_BUSY`` has no gap inside a walk: it is high from the cycle after
  the ``FLIP`` executes until the walk ends, through the top's pending bit,
  so each walk falls once. The partition's overflow flag takes the new
  walk's value when its log closes, three cycles after the partition
  captures the flip, before the walker has read its log, so a walk cannot
  end with the flag of the walk before it.
* A write to ``OVERFLOWS`` ends with ``PSLVERR`` and changes nothing.

``STATUS`` bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 0
     - ``PARITY``
     - Current parity
   * - 1
     - ``CLEAR_BUSY``
     - A clear started by ``CLEAR`` runs. The clears after reset show only in
       ``INIT_BUSY``.
   * - 2
     - ``INIT_BUSY``
     - Memories are being initialised after reset
   * - 3
     - ``CORE_RESET``
     - The core is in reset. While it is high the other bits read 0.
   * - 7:4
     - ``WALK_BUSY``
     - One bit per partition, slice ``s`` at bit ``4+s``
   * - 11:8
     - ``WALK_OVERFLOW``
     - The epoch that the partition walked last had more than 512
       first-dirtying events
   * - 15:12
     - ``EVENTS_IDLE``
     - The partition holds no accepted event that has not committed and no
       page that has not reached the top. A read sees an event from the third
       cycle after the cycle in which it was accepted.
   * - 16
     - ``FILTER_CLEAR[0]``
     - Set when a clear of parity 0 ends, and cleared when parity 0 becomes
       current, even if its epoch inserts no page
   * - 17
     - ``FILTER_CLEAR[1]``
     - The same for parity 1
   * - 18
     - ``PAGES_IDLE``
     - No page waits at the top or is being inserted
   * - 31:19
     - 0
     -

``FILTER_CLEAR`` reads 2'b10 from the end of the reset: parity 0 is current
and parity 1 is clear, so the first flip is allowed once ``INIT_BUSY`` is
low.
