Protocol models
===============

We check the line-state protocol of the tracker with two small Murphi models
and the Rumur model checker:

* ``model/murphi/line_state.m`` follows the messages between the slice, one
  bank, the log, the walker, the clean-request queue and the epoch sequencer.
  A message that arrives in a state that does not expect it is an error.
* ``model/murphi/bank_pipe.m`` follows one bank pipeline edge by edge, with its
  state and count rows, the forward from the write-data register, the
  arbitration and the epoch flip, and compares every merge with a reference
  that applies one operation at a time.

``make model`` runs both through ``model/murphi/run.sh``, outside CI. The
script generates each verifier, compiles it with ``cc -O2 -mcx16``, runs it
with two threads and a limit of 300 s, and prints ``PASS`` or ``FAIL`` for
each model. A time-out, a crash, a missing tool, a failed property or a cover
point that was never reached is a failure. Fields that hold nothing (an empty
queue entry, a probe register without a probe, read data between operations)
are undefined so that they do not multiply the states.

Results
-------

Both models pass. Neither found a counterexample against the design as the
specification states it. Every counterexample below comes from a deliberately
broken variant.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Time (2 threads)
   * - Line-state messages
     - 2 lines in 2 rows, log of 2 per parity, clean-request queue of 1
     - 1,950,944
     - 6,980,984
     - 26 to 30 s
   * - Bank pipeline
     - 2 rows of 2 ways, ingress of 1, clean-request queue of 2, page queue
       of 1, plus the phase of bank 2
     - 2,856,185
     - 14,283,632
     - 128 to 154 s

The times are the range of three runs on the shared project machine and
include the liveness proof of the first model. Both are below the 300 s
limit. The pipeline model was cut down to get there. A first version, which
also carried the three flip stages between the top and the bank, an order tag
on every event and clean events in bank 2, did not finish in ten minutes. A
liveness property that the pipeline drains took 190 s on top of 68 s of search
and was dropped, and the bounded arbitration checks take its place. What the
models leave out is listed under `Left out`_.

Line-state messages
-------------------

The model holds one bank with two lines and the messages that pass between
the units. Each line sits in its own row, so a row probe cleans at most one
line and the clean-request queue holds one. This is the smallest size at which
a walk can request more lines than the queue holds, so a probe meets a full
queue. Two log entries per parity let the third first-dirtying event of an
epoch overflow the log, and a line that is dirtied, cleaned and dirtied again
in one epoch is logged twice.

.. list-table::
   :header-rows: 1

   * - Message
     - From, to
     - Unexpected when
   * - Event (dirty, clean, invalidate)
     - slice, bank
     - never (every event is accepted)
   * - Flip (new parity)
     - top, bank
     - the bank already has that parity
   * - Log entry (line, parity)
     - bank, log
     - the log of that parity is closed
   * - Flip marker
     - bank, log
     - the closing log is closed, the new one is open, or a walk runs
   * - ``wk_start``
     - log, walker
     - a walk runs
   * - Probe (line or row, parity)
     - walker, bank
     - its parity is the current one
   * - Clean request
     - bank, slice
     - the line was requested before in this walk
   * - Walk end (``wk_busy`` falling)
     - walker, top
     - the top has no flip outstanding

The slice sends any event at any time and may hold ``cr_ready`` low while it
waits for ``ev_ready``, which the interface allows. The top accepts a flip
whenever it holds no partition busy.

The model checks the following.

* Ownership: a clean request is queued only for a line that is dirty in the
  closing parity when its probe merges, and at most once a walk. At the end of
  a walk no line is dirty in the closing parity, so every line dirtied in an
  epoch is requested unless it was cleaned or dirtied again since.
* Data: each count equals the number of lines dirty in its parity. When an
  epoch of parity ``p`` starts, no line is dirty in ``p`` and every ``p``
  count is zero.
* Order: the log takes entries and the flip in commit order, no entry of an
  epoch reaches the log after that epoch's flip, and queued clean requests
  are distinct.
* Deadlock: no state without a successor or with only itself as successor.
  From every state a state is reachable in which the walk has ended and the
  top is idle, and one in which the slice's event has been taken.
* Cover points: an overflow walk, a logged line that is skipped, a probe that
  takes the fourth slot, a probe that waits for room, an entry of the closing
  parity committed while the flip is on its way, and a slice blocked with the
  queue full.

Bank pipeline
-------------

The model steps one clock edge at a time. Bank 0 has two rows of two ways of
one set, with the state codes and both parity counts of each row, and the
registers of its pipeline: the memory output, the registered read data, the
write-data register with its row, and the write enable. Reads are on even
edges and writes on odd edges, three edges after their read. The merge takes
the write-data register instead of the read data when the rows match. An
operation that changes nothing leaves its write slot idle. The memory output
is not used after the edge that registers it, because the memory updates its
output on a write as well.

The inputs are chosen freely at each edge: an event (dirty or clean, any way
of any row), a probe of a line or of a whole row while a walk runs, a pop of
the clean-request queue, a pop of the page queue, and a flip while no walk
runs. A walk ends when no probe is in flight, the clean-request queue is empty
and no line is dirty in the closing parity. Bank 2 runs one edge later and is
kept only as first-dirtying events that share the page queue with bank 0.

The model checks the following.

* Data: every merged row, first-dirtying flag and number of clean requests
  equals what the reference gives when it applies the operation alone to its
  row in the parity of the merge cycle. Outside a pending write, the memory
  equals the reference. Counts stay within 0 and the ways of a set.
* Order: the reference applies operations in grant order, so a lost update,
  a stale forward or a write that overtakes another shows as a mismatch.
* Schedule: the single-port memory sees at most one access an edge. Across
  banks 0 and 2 at most one write and one first-dirtying merge happen an
  edge, so with banks 1 and 3 in the same phases as 0 and 2 at most two
  operations of a partition complete in any cycle (design review finding R3).
* Arbitration: an eligible probe loses at most three slots in a row, an
  eligible event at most one, and the reservations never overrun the
  clean-request or page queue.
* Epoch: when the parity register loads, no line of the reference is dirty
  in the new parity and its counts are zero.
* Cover points: a forward that changes the merge, a skipped write, a row
  probe that cleans two ways, a probe that takes the fourth slot, an event
  that merges just after a flip, bank 2 merging while bank 0 writes, and an
  event held for the page queue.

Decisions
---------

The specification left the following open. The models use the choices below,
and the RTL must follow them or be checked again.

* The page queue stall happens at the grant. A dirty event is granted only
  when the page queue has room for it and for every dirtying event already
  granted and not yet merged in any bank of the partition. The event then
  waits in its ingress queue, and no operation stops inside the pipeline.
* A probe reserves clean-request entries at its grant (one for a line probe,
  every way of the row for a row probe) and releases the reservation when it
  merges.
* Grants use the queue counts registered in the previous cycle. A pop in the
  same cycle is seen one slot later.
* The one-slot-in-four rule counts the slots that an eligible probe has lost.
  After three the probe wins, and the count restarts when the probe is
  granted. A probe that waits for room in the clean-request queue counts no
  slots.
* The write-data register forwards only the operation in the slot just ahead.
  Holding it through an idle slot was also checked once (2,490,057 states, no
  error), because the memory then holds the same row.
* A flip loads the bank parity register at an edge. The next merge is the
  first of the new epoch, also for an event that was read before the flip.
* The log takes the flip in order with the entries. It closes the old log
  (writing the half-filled word) and clears the fill and overflow flag of the
  new one when the flip reaches it. ``wk_start`` must not reach the walker
  before then.
* The walker chooses the log walk or the overflow scan from the closing log's
  overflow flag at ``wk_start``. It reads the log's fill as it goes. A line
  logged twice in an epoch is probed twice, and the second probe is skipped.
* The top counts a partition busy from the accepted flip until the walk-end
  message, which is the pending bit of the Epoch flip section of
  :doc:`spec`.

Left out
--------

Line-state messages:

* pages, the page queue, its previous-page registers, the credits and the
  Bloom filter, so ``wk_busy`` does not wait for pages here
* banks other than one, several probes in flight across banks, and the packing
  of two log entries a word
* the reserved op, resets, initialisation and the APB commands (``CLEAR``,
  ``CLRCNT``)

Bank pipeline:

* banks 1 and 3, and the rows of bank 2, which keeps only its phase and its
  use of the page queue
* the log, the walker's order (probes are free) and the contents of clean
  requests (only their number)
* invalidate, which merges like clean, and the reserved op, which merges like
  a dirty event on a line already dirty in the current parity
* ingress queues deeper than one, the stages of the flip between the top and
  the bank (a flip may load at any edge), and the zeroing after reset
* order tags on events, because with an ingress of one the events of a port
  cannot pass each other, and the liveness property (see `Results`_)

Counterexamples
---------------

Each variant was run once by hand and is not kept. Each counterexample calls
for the bench test in the last column.

.. list-table::
   :header-rows: 1

   * - Id
     - Broken variant
     - Counterexample
     - Bench test
   * - LS1
     - ``wk_start`` sent at the flip, not after the log has taken it
     - A dirty event commits in parity 0 while the flip is on its way. The
       walker starts while its entry is still on its way to the log, finds
       the log empty and ends. The line stays dirty in the closing parity.
     - One first-dirtying event committed in each cycle from ``T`` to
       ``T+4`` of a flip, alone in its epoch. The walk must request it
       exactly when it committed before ``T+3``.
   * - LS2
     - Probe granted without room, then waits in the bank (R9)
     - The first probe's request fills the queue. The second probe is
       granted and waits. The slice offers an event and holds ``cr_ready``
       low until it is taken. No unit can move (deadlock).
     - A walk of two logged lines in one bank with ``cr_ready`` low while
       the slice offers events to that bank. Events must be accepted and the
       walk must end once ``cr_ready`` rises.
   * - LS3
     - The top takes busy from the sampled ``wk_busy``
     - Two flips are accepted before ``wk_busy`` rises. The bank receives a
       flip to the parity it already has, and an epoch passes without a
       walk.
     - Unit test of ``dlt_epoch_seq`` with flip requests in consecutive
       cycles, and a bench assertion that no flip is accepted while a
       partition is pending or busy.
   * - LS4
     - Clean-request queue smaller than a row
     - An overflow walk reaches a row probe that is never granted, and the
       walk never ends (liveness).
     - Overflow walk with both sets of one row dirty in all 16 ways of the
       closing parity. All 32 requests must arrive and the walk must end.
   * - BP1
     - No forward from the write-data register
     - Dirty, then clean, of one line in consecutive slots. The clean reads
       the row before the dirty, finds nothing to do and skips its write.
       The line stays dirty with a count of one.
     - Back-to-back dirty and clean of one line at full rate, then a flip.
       The walk must request nothing for that line.
   * - BP2
     - Forward without the row compare
     - Dirty on row 0, then clean on row 1, in consecutive slots. The clean
       merges row 0's data into row 1.
     - Back-to-back events to two rows of one bank (sets that differ in
       ``set[8:1]``), checked by the scoreboard of the next walk.
   * - BP3
     - Merge straight from the memory output
     - A probe writes row 0 at the edge that should register the next
       read, of row 1. The memory output turns to row 0's old contents, and
       the event on row 1 merges them.
     - The BP2 test with the first operation of each pair changing its row,
       also with probes during a walk.
   * - BP4
     - Write at edge 2 (the order that the design review rejected in R2)
     - Dirty, then clean, in consecutive slots. The first write falls on the
       edge of the second read.
     - The BP1 test, and an assertion in ``dlt_bank`` that the state and
       count memories are written on odd slots only.
   * - BP5
     - Parity taken at the grant, not at the merge
     - A dirty event is read, the parity loads, and the event merges dirty
       in the old parity.
     - A first-dirtying event read in each cycle from ``T+1`` to ``T+4``.
       Its page must go to the new parity's filter and the closing walk
       must not request it.
   * - BP6
     - Probe granted without checking the clean-request queue
     - A line probe's request is in the queue when a row probe with room
       for one is granted. It cleans two ways and the queue overruns.
     - Overflow walk with ``cr_ready`` held low. The scoreboard must see
       every request exactly once, and an assertion checks that the queue
       never overruns.
   * - BP7
     - Events always win the slot
     - An eligible probe loses a fourth slot in a row.
     - Walk under full event load, measuring the event rate (design review
       finding R13). The walk must end and each port must accept at least
       0.375 events a cycle.
