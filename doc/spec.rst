Specification of the dirty-line tracker cluster
===============================================

The tracker records which lines each of the four slices of a last-level-cache
cluster dirties in the current epoch. After an epoch flip it walks the lines
dirtied in the closing epoch and asks each slice to clean them, and a Bloom
filter per epoch parity answers page queries from the checkpoint engine. We
build it in ASAP7 at 1.1 GHz (909 ps) with about 111,000 cells and 48 SRAM
macros. What is seen at the ports and registers is given in :doc:`interface`,
and the pins of the hardened partition in :doc:`partition`.

Levels and names
----------------

The top ``dlt_cluster`` holds four copies of one hardened partition,
``dlt_tracker``, one per slice, placed in the quadrants and mirrored to face
their slices. A spine down the middle of the top holds the epoch sequencer,
the page merge, the Bloom filters and the APB registers.

==========  =====  ==========  ===========
Instance    Slice  Quadrant    Orientation
==========  =====  ==========  ===========
``u_trk0``  0      north-west  R0
``u_trk1``  1      south-west  MX
``u_trk2``  2      north-east  MY
``u_trk3``  3      south-east  R180
==========  =====  ==========  ===========

========  ===========  ============  ====================================
Clock     Mode func    Mode shift    Use
========  ===========  ============  ====================================
``clk``   909 ps       10 ns         core, every port except APB
``pclk``  10 ns        10 ns         APB, asynchronous to ``clk``
========  ===========  ============  ====================================

Both clocks have 27 ps setup and 10 ps hold uncertainty. Timing is closed at
SS, 0.63 V, 100 C with 5% OCV and checked for hold at FF as well.

Partition units
---------------

A partition serves one slice with four banks of 512 sets by 16 ways. A
256-row SRAM holds two sets a row (``row = set[8:1]``, ``set[0]`` picks the
half). We estimate 25,000 cells.

* ``dlt_ingress`` (four). One queue per bank event port, ``INGRESS_DEPTH``
  entries of 51 bits. ``ev_ready`` comes from a register.
* ``dlt_bank`` (four). The state pipeline. Every operation, event or walker
  probe, is a read-modify-write of one state row and one count row.
* ``dlt_log``. Packs the first-dirtying events of the partition into the log
  SRAM of their parity, two entries a word, and records the words of each
  bank's first and last entries and the 16-word groups that hold entries of
  each bank. A half-filled word is written at the flip.
* ``dlt_pageq``. Queues the pages of first-dirtying events, with their
  parity, for the ``pg_`` stream. When it is full the banks stall before they
  commit a first-dirtying event, and no page is dropped. A page equal to the
  previous page of its parity is not queued again, and both previous-page
  registers are cleared at every flip and at reset.
* ``dlt_walker``. Drains the closing log on ``wk_start``, with a log
  pointer and a four-entry queue for each bank, and probes each logged
  line. A probe that finds the line dirty in the closing parity cleans
  it and queues a clean request. Any other state is skipped. The clean-request
  queue holds 32 entries.
* ``dlt_trk_ctrl``. Reset pipeline, zeroing of the state and count SRAMs
  after reset (256 cycles, ``init_busy``) and the epoch input register.

Besides the page stream and the walk handshake, a partition reports
``ev_idle`` (no accepted event waits or is in a bank, and the page queue is
empty) and ``init_busy`` to the spine, which gathers them into
``STATUS.EVENTS_IDLE`` and ``STATUS.INIT_BUSY``.

The event rules are in :doc:`interface`. The walk depends on one invariant.
When an epoch of parity ``p`` starts, no line is dirty in ``p`` and every
``p`` count is zero. The top keeps it by refusing a flip while any walker is
busy.

Top units
---------

The top has about 11,000 cells of its own.

* ``dlt_spine_port`` (four). The launch and capture flops at the spine side
  of each partition's pins, and the register that drives the partition's
  ``rst_n``.
* ``dlt_epoch_seq``. Epoch number and parity, the flip broadcast,
  ``wk_start``, and the conditions under which a flip or a clear is accepted.
* ``dlt_page_merge``. Merges the four credit-based page streams into one
  insert a cycle, round robin, with a five-entry buffer per stream.
* ``dlt_bloom``. Four H3 hashes per page, eight two-port 128x64 macros (four
  hashes by two parities), masked single-bit inserts, and the 128-cycle clear.
* ``dlt_query``. Query port registers and the response pipeline of four
  cycles.
* ``dlt_apb`` on ``pclk`` and ``dlt_regs`` on ``clk``. The APB3 slave and the
  core side of the registers, joined by a toggle handshake with a held command
  register.

SRAMs, clock gates and synchronizers are used only through ``dlt_sram_*``,
``dlt_clock_gate``, ``dlt_sync`` and ``dlt_reset_sync``.

Bank schedule
-------------

The state and count SRAMs are single-port. A bank reads on even edges and
writes on odd edges, each write three edges after its read. It therefore
completes one operation every other cycle. The table shows three operations of
bank 0 or 1.

====  ====  ========  =====  ========  =====  ========  =====  =====
Edge  0     1         2      3         4      5         6      7
====  ====  ========  =====  ========  =====  ========  =====  =====
A     read  register  merge  write
B                     read   register  merge  write
C                                      read   register  merge  write
====  ====  ========  =====  ========  =====  ========  =====  =====

"Merge" is the edge at which the merged rows enter the write-data registers.
B reads its rows at edge 2, before A writes at edge 3. A's rows stay in the
write-data registers until edge 4. When the row addresses match, B's merge
takes them from there instead of its read data. C reads after A's write, and
its only hazard is B, which it resolves the same way. There is one forward
path, from one register. An operation that changes nothing leaves its write
slot idle.

The merge stage runs from the registered read data through the row compare,
the forward mux, the way decode, the field merge and the count update into the
write-data registers. It must close in one cycle (see `Timing budgets`_).

Banks 2 and 3 run one edge later, reading on odd edges and writing on even
ones. At most two operations of a partition complete in any cycle, which is
what the log takes (one two-entry word a cycle).

Arbitration
~~~~~~~~~~~

Events win the bank's slots. A waiting probe is granted one slot in four,
which guarantees that a walk progresses, and any slot in which no event can
commit. Which slot of the four it wins while events wait is not fixed. A probe is granted only when the
clean-request queue has room for all the lines it can clean (one for a log
probe, 32 for a row probe of the overflow walk), counting the probes already
in flight. A probe therefore never waits inside a bank, and a slice that holds
``cr_ready`` low cannot stop the events.

A bank has a slot every other cycle. While a probe waits, events get three
slots in four. A bank port then accepts 0.5 x 3/4 = 0.375 events a cycle, or
6 events a cycle over the 16 banks when all of them have a probe waiting.

Memory layouts
--------------

.. list-table::
   :header-rows: 1

   * - Memory
     - Row contents
   * - State, 256x64
     - Line (``set[0]``, ``way``) at bits ``2*(16*set[0]+way)+:2``. Codes
       ``00`` clean, ``01`` dirty in parity 0, ``10`` dirty in parity 1.
       ``11`` is not used.
   * - Count, 256x32
     - Set half ``h`` (``h`` = ``set[0]``) holds its parity-0 count at bits
       ``16h+4:16h`` and its parity-1 count at bits ``16h+9:16h+5``, each 0
       to 16. Bits ``16h+15:16h+10`` are unused.
   * - Log, 256x32
     - Entry ``n`` (0 to 511) at word ``n/2``, bits 15:0 for even ``n`` and
       31:16 for odd ``n``. An entry is ``{valid, bank[1:0], set[8:0],
       way[3:0]}``, valid at bit 15.

Each partition has one log per parity. The 513th first-dirtying event of an
epoch, and any after it, is not written and sets that epoch's overflow flag.

====================================  =====================  =====  ==================  ==========
Use                                   Macro                  Count  Size (um)           Power (mW)
====================================  =====================  =====  ==================  ==========
Line state, one per bank              ``fakeram_256x64``     16     16.72 x 42.0        4
Set counts, one per bank              ``fakeram7_256x32``    16     8.36 x 42.0         3
Location log, two per partition       ``fakeram7_256x32``    8      8.36 x 42.0         3
Bloom filter, 4 hashes x 2 parities   ``dlt_ram2p_128x64``   8      about 16.72 x 32.4  3
====================================  =====================  =====  ==================  ==========

The kit has no two-port SRAM with a bit mask, so a committed generator writes
the views of ``dlt_ram2p_128x64`` (one masked write port, one read port, one
clock) from the timing of the kit's ``fakeram7_128x64``, with its 210 pins on
the left edge on M4 at the kit's 0.144 um pitch. It has no GDS and is a black
box in DRC and LVS. Each SRAM has a typical view only and gets the 10%
derate, and the figures below that rest on these views are estimates.

Walks
-----

A walk starts on ``wk_start`` and reads the closing log two entries a word.
Each entry becomes a probe of one line, which needs one free entry in the
clean-request queue, and probes to different banks overlap. Each bank reads
the words from its first entry to its last with a pointer of its own, and
queues up to four of its entries. As the log is written it records, for each
bank, the first and last words and the 16-word groups that hold the bank's
entries (64 bits a parity). A bank's pointer crosses a group without its
entries in one cycle and reads nothing there, so a long stretch of other
banks' words costs a bank one cycle per 16 words. A bank asks for a word
while its queue has room for two entries beyond its words in flight, where
a word still in the memory counts as two entries and the word returning in
that cycle as its own entries, so the other banks' words inside its groups
are read at one a cycle. The bank with the fewest entries waiting reads
first. One read serves every bank whose pointer is at that word, so banks
that share a stretch of the log read it once, and a bank that waits for its
slot holds back no other bank. With every event port busy a bank grants a probe every 8 cycles,
so the clean requests of a log walk span at most 8 x (N - 1) + 64 cycles,
where N is the largest number of lines logged for one bank. 512 entries spread
over four banks therefore take about 1,024 cycles (4,096 if they all fall in
one bank). When no page of the closing epoch is left to send, the walk ends at
most 32 cycles after the slice accepts its last clean request.

After an overflow the walker ignores the log and probes all 256 rows of each
bank, 1,024 row probes a partition. A row probe reads the state and count rows
like any other operation, and its one read-modify-write cleans every way of
both sets that is dirty in the closing parity (up to 32 lines). The scan is
driven by the set counts: a set's closing lines are cleaned only when its
closing count is non-zero, and both closing counts of the row are written to
zero. A row whose closing counts are zero leaves its write slot idle. The
invariant that counts equal dirty lines makes this the same set of lines as
the state row shows, which the Murphi models check.

We estimate the length of an overflow walk as follows.

* A row probe can clean 32 lines and the queue holds 32, so it is granted only
  with the queue empty and no other probe in flight. Row probes of one
  partition therefore run one at a time, and only one bank gives up slots at a
  time.
* Each row probe waits ``w`` cycles for a slot, takes 3 cycles from its read to
  its merged row, and then ``d`` cycles for its ``d`` clean requests to leave
  at one a cycle.
* Over the partition the walk takes about ``1,024 x (w + 3) + D`` cycles,
  where ``D`` is the number of lines cleaned.
* Without events ``w`` is about 1 (4,096 + ``D`` cycles). With every event
  port busy ``w`` is about 4 on average (7,168 + ``D`` cycles). For ``D`` =
  1,000 that is about 5,100 to 8,200 cycles.

These figures are estimates. The bench measures five cases. In ``slotshare``
a log walk of 48 lines in each bank takes 8 cycles a probe with every event
port busy. Without events each bank's requests span 190 cycles, about 4 a
line, because the slice takes one clean request a cycle for its 192 lines
(commit 2eda303). In ``walkorder`` slice 0 logs 48 lines in each bank, bank after
bank, in random bank order and interleaved, and walks them with its four event
ports busy. The clean requests span 385, 385 and 379 cycles (commit 2eda303), against
8 x 47 + 64 = 440. A fourth trial fills the log of parity 1 with 128 lines a
bank, bank after bank: 1,019 cycles against 8 x 127 + 64 = 1,080. In
``fulllog`` every slice fills its log with 128 lines a bank, bank after bank,
interleaved and in random order, and walks it with all 16 event ports busy.
In ``logorders`` the log is written in steps, each committed before the next,
so that one bank's entries lie on both sides of the other banks' entries:
127 lines of bank 0, 128 of each other bank, then bank 0's last line (split
one); 127 lines of each bank, then the last line of each bank (split all);
and split one with 48 lines a bank, whose bound is 8 x 47 + 64 = 440. The
table gives the benches' figures on the RTL of commit 2eda303, with the walk's end
counted from the slice's last clean request (at the top only to within one
``STATUS`` read).

.. list-table::
   :header-rows: 1

   * - Log order
     - Span, partition bench
     - Walk end, partition bench
     - Span, block bench
   * - Bank after bank
     - 1,026
     - 2
     - 1,019
   * - Interleaved
     - 1,019
     - 2
     - 1,019
   * - Random
     - 1,025
     - 2
     - 1,019 to 1,025
   * - Split one
     - 1,025
     - 2
     - 1,019
   * - Split all
     - 1,032
     - 2
     - 1,048
   * - Split one, 48 lines a bank
     - 391
     - 2
     - 392

The bound is not met in every order. A bank whose entries stand one or two
to a group among other banks' words still reads the rest of each group, up
to 15 words for one entry. A partition log written as 103 lines of bank 0,
then 25 times 5 lines of each other bank and one line of bank 0, then 3
lines of each other bank, spans 1,088 cycles against 1,080 with every event
port busy (a probe of the partition bench on the RTL of commit 2eda303, not part of
the bench).

In ``logedge`` an overflow walk without events that
cleans 513 lines a partition ends 7,723 cycles after the FLIP, against the
estimate of 4,096 + 513 = 4,609, so the row probes take about 7 cycles each,
not 4. A slice that holds ``cr_ready`` low lengthens the walk by the time it
holds it.

Page path
---------

Pages travel to the top on a credit loop of four flops: the partition's
launch flop, the spine's capture flop, the spine's credit launch flop and the
partition's credit capture flop. A page launched at edge 0 is captured at
edge 1. If it is granted at once, its credit is launched by the spine at edge
2 and captured by the partition at edge 3. The partition's credit count takes
it at edge 4, and the credit can carry a new page at edge 5. Pages launched
at edges 0 to 4 are then in flight, which is why the partition holds five
credits after reset.

The merge takes a page straight from the capture register when its stream's
buffer is empty, which keeps the loop at four flops. With five credits, one
stream alone therefore inserts a page every cycle. A stream that round robin
does not serve can have at most five pages at the top, one per credit. Its
five-entry buffer cannot overflow, and no page is dropped.

The filter of each parity uses four H3 hashes (defined in :doc:`interface`).
An insert writes one bit in each of the four macros of its parity through the
write port with a one-hot mask and needs no read-modify-write. A query can
read the same row in the same cycle. A clear writes zero rows to one
parity for 128 cycles, and both parities are cleared after reset.

Epoch flip
----------

=======  ========================  ==================================================
Edge     Register                  Effect
=======  ========================  ==================================================
``T``    top epoch register        ``EPOCH`` increments, flip registered in the sequencer
``T+1``  spine port register       ``ep_flip`` and ``ep_parity`` launched to the partitions
``T+2``  partition input register  ``ep_flip`` captured
``T+3``  bank parity registers     every bank merges with the new parity, ``wk_busy`` rises
``T+5``  spine port register       ``wk_start`` launched, four cycles after ``ep_flip``
``T+6``  partition input register  ``wk_start`` captured, the walker starts
=======  ========================  ==================================================

The path has the same number of stages to each partition, and all 16 banks
switch in the same cycle, three cycles after the top registers the flip. The
walker starts three cycles after the banks switch, by which time the last
operations of the closing epoch have written their rows and the closing log's
last word is written. ``wk_busy`` falls when the last clean request has been
accepted and every page of the closing epoch has left the partition. The top
holds a pending bit per partition from edge ``T`` until the partition's
``wk_busy`` arrives, which keeps ``WALK_BUSY`` from reading low for a flip
that has been answered.

Ingress depth
-------------

``INGRESS_DEPTH`` sizes the partition more than any other parameter. It was
planned at 8 and any value from 4 to 16 is accepted. A queue of depth ``d``
takes a burst of about ``2d`` events at one a cycle before ready falls. We set
it at the first synthesis so that the partition comes nearest its estimate of
25,000 cells and the block nearest 111,000. At depth 8 the partition
synthesized to 20,097 cells (5,025 flops) and the top to 7,080, so the block
would reach only about 87,000. Each step of one entry adds about 400 cells to
a partition, so depth 16 comes nearest and is built. The counts of each run
are in the run records.

Clocking
--------

``clk`` enters at the north centre. An H-tree built by a project script
carries it down the spine to the die centre, west and east along the
horizontal channel between the north and south partitions, and north and
south over the partitions to each partition's ``clk`` pin on M5 at the
partition centre. The trunk, arms and legs keep twice the minimum spacing
from other nets on M4 and four times on M5 to M7 (a non-default rule), so
that no net runs on the next track: in run r22, without it, the north spine
tap's net ran beside the west arm and its taps saw their input 8.2 ps after
the east arm's. The router chooses the layers: in run r24 the trunk ran on M5,
the arms on M4 and the legs on M5 to M7. The global route stage then routes
the trunk, arms and legs alone with the detailed router and makes their wires
FIXED, so that the detailed route stage routes every other net round them and
never moves them (``grt_htree.tcl``). Routed together with the rest in run r30, the
arms lost their M4 track to three other nets over 59 um west of the centre
buffer and jogged across five tracks, and the west partition taps saw the
clock 7.8 ps after the east ones at SS. Routed first from the same clock tree,
each arm kept one M4 track and the difference fell to 1.7 ps. Buffers sit only
in the spine and the channels: a root buffer under the port, a centre buffer,
and six taps of one cell. The four
partition taps stand in the channel under the partitions' clock pins. The two
spine taps stand beside them at the ends of the arms, so that all six see the
same wire from the centre at every corner, and their nets run back along the
channel into the spine, where the tree builder makes the top's own tree below
them (north half and south half). The trunk, arms and legs are left out of
the tree builder. The spine's own tree is far shorter than a partition's, so
after the tree is built each spine tap's net gets buffers in series behind
the tap until the mean arrival of the spine registers behind that tap is
within 15 ps of the partitions' (the arrival at their clock pins plus
``PARTITION_CLOCK_LATENCY``, 228 ps at SS, the mean from the clock pin to the
registers of the routed partition in run r22's trial). Without them the spine
was clocked about 160 ps before the partitions (run r07). Each tap is
balanced on its own: with one count for both, the north tap's registers were
clocked 64 ps later on average than the south tap's in run r21. The tree
stage judges on placement estimates, so on the routed database the first ECO
gives the buffer that drives each spine tree's trunk the cell, from a list of
LVT and RVT buffers (``SPINE_TRIM_CELLS``), that puts the middle of its
registers' arrivals nearest the middle of the partitions' (their clock pin
arrival plus ``PARTITION_CLOCK_MIDDLE``), on the extracted wires
(``spine_trim.tcl``). Below the spine taps, a clock gate among the latest may
take its clock from the net above its leaf buffer, and keeps it where that
narrows the spread on estimates (``CLOCK_GATE_LIFT``): in run r21 two merge
entries' gates hung on leaves of their own and clocked their registers 25 ps
after every other spine register.

Inside a partition and below the spine taps the tree builder puts the clock
gates on a tree of their own and delays the ungated registers to match, by
far more than the gated branches need. The flow then removes each of its
delay buffers that does not widen the spread of the arrivals. Every SRAM gets
a clock buffer of its own beside its clock pin, fed from the net that feeds
the leaf buffer of its nearest flop, because the SRAM's clock pin alone slowed
that leaf and gave itself a slow edge.

The builder starts each gated branch at its clock gate, so the gate's delay
and the wire from the gate to its branch come on top of the leaf's arrival.
Before the tree, every clock gate therefore takes a cell of four times the
RTL's drive (``CLOCK_GATE_CELL``) and moves to the centre of the registers
that it clocks. In run r06 the placer had left the ingress entries' gates at
the slice edge, up to 16 um from their registers, and they were clocked up to
128 ps after the mean arrival. The gated branches still arrive later after
routing than the placement estimates say (run r08), and what that leaves in
hold is repaired on the routed database (the ECO stage, ``eco.tcl``).

In the partition the memory columns block M2 to M4 over their whole height
and M5 runs north-south, so a clock net with pins deep in two of the
channels between the columns is routed out through the band between the
rows and back. In run r21 such nets, a leaf buffer's net to four bank gates
on both sides of a count memory and the bank branches' level-3 nets among
them, took about twice the capacitance that the tree builder had balanced,
and the partition's spread of arrivals grew from 75 ps on placement
estimates to 133 ps routed. Before the tree, a clock gate whose registers
stand in more than one channel (by their x, channels of at least
``CLOCK_GATE_CHANNELS`` um) therefore gets a copy for each further channel,
with the same clock, enable and test inputs. After the tree, every clock net
with pins deep in more than one channel gives the pins of each further
channel to a copy of its driver, fed from the driver's own input and placed
at that channel's band end (``CLOCK_CHANNEL_SPLIT``, ``clock_leaves.tcl``):
the depth stays, the net above runs along the band, and the copy's net drops
straight into its channel. Pins in the band belong to no channel, and the
two rows' channels with the same extent are one, since M5 joins them across
the band.

=============================================================  ===========
Segment (SS)                                                   Budget (ps)
=============================================================  ===========
Block ``clk`` pin to H-tree taps                               230
Partition tree, or spine tree, tap to flop or SRAM clock pin   300
Insertion, total                                               530 (limit 595)
Spread of tap arrivals                                         15
Between the partition trees and the spine tree                 85
Skew over every flop and SRAM clock pin                        100
=============================================================  ===========

The 65 ps left under the 595 ps limit is for the partition trees, which the
ten SRAM clock pins of each partition pull long. Skew is the tap spread plus
the difference between the trees (15 + 85 = 100 ps). Insertion to SRAM clock
pins rests on typical-only models and is an estimate until the routed block is
timed.

Resets
------

``rst_n`` and ``presetn`` are active low and may be asserted at any time.
Each is sampled by a two-flop synchronizer in its own domain and by another in
the other domain. Assertion is sampled as well as release, so ready and valid
outputs change only just after clock edges.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Clock
     - Input
     - Resets
   * - ``u_core_reset_sync``
     - ``clk``
     - ``rst_n``
     - the top's ``clk`` logic, and the partitions through the register in
       each ``dlt_spine_port``
   * - ``u_apb_reset_clk_sync``
     - ``clk``
     - ``presetn``
     - the ``clk`` half of the command handshake
   * - ``u_apb_reset_sync``
     - ``pclk``
     - ``presetn``
     - the APB slave
   * - ``u_core_reset_pclk_sync``
     - ``pclk``
     - ``rst_n``
     - the ``pclk`` half of the handshake, ``STATUS.CORE_RESET``

Each partition registers its ``rst_n`` twice more before use. Both halves of
the handshake are held in reset while either reset is asserted. A reset of one
domain alone therefore leaves no phantom or repeated command. A reset of the
core alone clears the ``clk`` domain, returns the epoch to 0 and restarts the
memory zeroing and the filter clears. A reset of the APB interface alone
cancels a command that the core has not yet taken and leaves the core running.
The port behaviour of both cases, cycle by cycle, is in :doc:`interface`.

Each reset must stay asserted for at least 40 ns. The longest path is the
synchronizer on ``pclk``:

* the first ``pclk`` edge after assertion may resolve either way, and the
  second samples it (at most 20 ns),
* the second synchronizer stage passes it on the third edge, and the
  ``pclk`` flops take it on the fourth (at most 40 ns).

The ``clk`` half of the handshake leaves reset about three ``clk`` cycles
(2.7 ns) after the reset ends. A reset shorter than 40 ns could release it
before the ``pclk`` half had been reset, which is the stale-toggle case that
the common reset is there to remove. In the ``clk`` domain the reset passes
two synchronizer flops, the spine register, two partition flops and the flop
that takes it, seven edges with one for a late first sample (6.4 ns), well
inside 40 ns. Both clocks must run while either reset is asserted. The
memory zeroing and the filter clears run after release and add nothing to the
minimum length.

Functional flops have synchronous resets, because the kit has no scan flop
with an asynchronous reset. The synchronizer flops have no reset, and
``test_mode`` bypasses them so that the reset pins control the flops directly
in scan.

Scan
----

Scan flops are swapped in after the floorplan, and a project OpenDB script
stitches the chains after the clock tree, one clock domain per chain, at most
1,500 flops each. The flops of one clock leaf follow each other, and the
leaves follow a serpentine through the die by their centres, so that a shift
path sees clock skew only where a chain passes from one leaf to the next. The
last flop reaches ``scan_out`` through an AND gate with ``scan_en`` and a
port buffer. The number of chains of a domain is its flop count
divided by 1,400, rounded up. At depth 16 a partition has about 6,650
flops, which gives five chains, and the top's ``clk`` domain gets two. The top
has 23 scan inputs and 23 scan outputs.

========  ===============================================
Chains    Domain
========  ===============================================
0 to 19   partitions, slice ``s`` owns ``5s`` to ``5s+4``
20, 21    top, ``clk``
22        top, ``pclk``
========  ===============================================

Clock gates take ``scan_en | test_mode`` as their test enable. Both clocks
shift at 10 ns.

Floorplan and power
-------------------

The partitions sit in the quadrants with their slice side on the die edge,
behind a channel of at most 12 um for the top's port buffers. The spine is
about 50 um wide, with the four parity-0 filter macros 2 x 2 in its north half
and the four parity-1 macros in its south half. APB, query and the crossings
sit at the north end, the page merge and the epoch sequencer in the middle at
equal distance from the four partitions' spine pins. In a partition (drawn as
``u_trk0``) the bank SRAMs stand 2 x 2 in the middle, each bank's two macros
facing its pipeline, with the logs, page queue and walker on the east side and
the spine pins on the east edge near the south corner. Partitions route on M1
to M5, the top on M1 to M7, and M8 and M9 carry only power.

We place the spine logic by its data flow and weight the nets between blocks
by their path delay, as in the section "Floorplanning" of
"Power-Performance Study of Block-Level Monolithic 3D-ICs Considering
Inter-Tier Performance Variations". Partition pins are placed iteratively as
in its section "MIV Planning": every pin starts at its block's centre, moves
to where its net's bounding box meets the block edge, and the logic is placed
again until the pins stop moving.

The die follows from the partitions' utilization (standard cells over the row
area outside the macros and their halos, taps left out). The partition's
height is two rows of bank SRAMs (42 um each), a routing band between them and
two 1.08 um margins, and its width is the ingress column, two bank columns,
the log column and the spine strip. The table derives the outline from the
placed cell area of run r34. At 53% those cells would need a partition 139.104
um wide, whose 14,723 um\ :sup:`2` exceed the 14,600 um\ :sup:`2` allowed,
so the partition takes the widest outline on the grid within that area. The
flow builds this outline.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells, placed (run r34)
     - 4,460.1 um\ :sup:`2`
   * - Rows needed at 53%
     - 8,415.2 um\ :sup:`2`
   * - Partition outline
     - 137.808 x 105.84 um (14,585.5 um\ :sup:`2`)
   * - Middle routing band
     - 18.48 um
   * - Rows
     - 8,317.1 um\ :sup:`2`
   * - Utilization of run r34's cells
     - 53.6%
   * - Top outline: 2 x (10.8 + 137.808) + 54.0 wide, 2 x (105.84 + 1.08) + 10.8 high
     - 351.216 x 224.64 um (1.56:1)

The outline is two bank SRAM rows high. One row band more would exceed the
area limit, and the utilization that each run reaches is given in the
floorplan note.

The static IR limit of 3% per rail is shared between the levels, because their
drops add. The partition's M4 and M5 straps are fed from M8 and M9 by stacked
vias over its whole area. Its drop is short and gets 0.75%. The top
carries the whole block's current across M8 and M9 from the supply pins, and
its channel and spine cells, and gets 2.25%.

=====================================  ==========
Power (estimate)                       mW
=====================================  ==========
State SRAMs, 16 x 4                    64
Count, log and filter SRAMs, 32 x 3    96
Logic and clock                        about 100
Total                                  about 260
=====================================  ==========

Over the 351.216 x 224.64 um die (0.0789 mm\ :sup:`2`) this is 260 / 0.0789 =
about 3,300 mW/mm\ :sup:`2` (3.3 W/mm\ :sup:`2`), about 0.37 A at the kit's
nominal 0.7 V. The M8 and M9 straps must therefore be wide and the feed points dense.
The SRAM figures are the specification's assumptions, and the logic figure is
an estimate until the bench workload gives the activity.

Timing budgets
--------------

Both budgets are flop to flop at SS. We take a scan flop's clock-to-Q with
OCV as about 110 ps and its setup as about 35 ps, and apply the 5% derate
on data as a division by 1.05. The launch and capture flops of the merge stage
share the partition tree down to its last 150 ps or so. The two ends of a
partition-to-spine path share only the trunk from the ``clk`` pin to the die
centre (about 100 ps), which leaves about 430 ps of divergent tree on each
side. The 5% OCV, late on launch and early on capture, costs 2 x 0.05 x 150 =
15 ps and 2 x 0.05 x 430 = 43 ps.

===================================  ==================  ===========================
Item (ps)                            Bank merge stage    Partition to spine
===================================  ==================  ===========================
Period                               909                 909
Clock-to-Q with OCV                  -110                -110
Setup                                -35                 -35
Setup uncertainty                    -27                 -27
Clock OCV on the divergent tree      -15                 -43
Tap spread                                               -15
Difference between the two trees                         -85
Left for the data path               722                 594
After the data derate (/1.05)        about 690 of logic  about 565 of wire and buffers
===================================  ==================  ===========================

The merge stage starts at the registered read data and holds no SRAM timing.
The read stage before it starts at the SRAM clock pin, with 218 ps of
clock-to-Q (240 ps with the 10% derate), and registers the data beside the
macro before any logic. Its slack rests on the typical-only view and is an
estimate. The partition-to-spine nets need hold buffers at SS and
FF because the trees may differ by up to 85 ps, and these buffers count against
the 10% limit below. The per-pin budgets of the partition are in
:doc:`budgets`.

Physical targets
----------------

===============================================  ================================
Target                                           Limit
===============================================  ================================
Partition utilization                            53%
Plain channels                                   at most 12 um wide
Insertion delay, every flop and SRAM clock pin   at most 595 ps
Skew                                             100 ps
H-tree tap arrivals                              within 15 ps
SLVT cells                                       at most 25% of cells
Hold buffers                                     under 10% of cell area
Static IR drop per rail                          3% (2.25% top, 0.75% partition)
Scan chain length                                at most 1,500 flops
===============================================  ================================

Static IR drop is stated as a share of the kit's nominal supply of 0.7 V,
with the power of the typical corner, which is the basis on which the
sign-off command states it, so that the project's own check and sign-off
read the same figure. The typical corner is where the block spends its
time, and its power gives the current. The slow corner's timing rests on
0.63 V, against which the same drop reads 0.7 / 0.63 = 1.11 times larger.
Both checks judge the limits above against 0.7 V. The project's own check
prints each drop against 0.63 V beside it, for a chip that budgets its
supply at the slow corner.

No figure in this document has been measured yet. The estimates above stand
until the runs recorded in ``runs/`` replace them.
