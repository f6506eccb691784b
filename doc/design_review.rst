Design review
=============

The plan was reviewed once before design work by reviewers who had only the
requirements and the plan, and a second time later from the same two
documents. Each finding below came with a failing case that was worked by
hand. The fix is in the specification and the RTL, and the last column names
the bench run (``+test=NAME`` of the block's testbench), model or flow run
that covers it. A run that does not exist or does not pass yet is marked
open.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The page stream's loop has four flops, so with ready instead of
       credits up to four pages arrive after the top stops a stream, and a
       two-entry skid drops two. The dropped pages then miss in the filter.
     - serious
     - Credits, five per stream, returned on ``pg_credit``, and a five-entry
       buffer per stream at the top.
     - ``workload``: one stream alone inserts 1,000 pages per 1,000 cycles
       and every inserted page is queried and must hit
   * - R2
     - Read A at edge 0 and its merged row registered at edge 2 cannot be
       written at edge 2. The four-slot order that was tried instead lost an
       update.
     - serious
     - Reads on even edges, each write three edges after its read, one
       forward from the write-data register.
     - ``bank_pipe`` Murphi model; ``backtoback``; ``workload`` (8,000
       events per 1,000 cycles)
   * - R3
     - With banks 2 and 3 one cycle behind, one cycle in four completed four
       operations, and the log loses two entries.
     - serious
     - Banks 0 and 1 write on odd cycles, 2 and 3 on even cycles, so at most
       two operations complete in a cycle.
     - ``fullslots``: all 16 banks first-dirty in every slot, then a walk
       must clean every line
   * - R4
     - Four bank pairs stacked north to south need 168 um of height against
       96 um.
     - serious
     - Bank memories 2 x 2, each bank's pair facing its pipeline, with a
       routing gap between the rows.
     - Placed partition run and the floorplan check in CI
   * - R5
     - Eight two-port macros do not fit the north half of a 50 um spine.
     - serious
     - Parity 0 macros 2 x 2 in the north half, parity 1 in the south half.
     - Placed top run
   * - R6
     - Port buffers and H-tree buffers in the channels had no rails.
     - serious
     - Top M1 rails and M4/M5 straps over every channel, tied to M8/M9.
     - Placed top run (every supply pin connected); runs r19, r21 and r22,
       ``signoff`` grid and ir pass at the top (1.95% and 1.42%)
   * - R7
     - Counted from the clock source, slice outputs left 562 ps for 665 ps
       of insertion, clock-to-output and buffer, and inputs missed hold.
     - serious
     - Port delays count from the mean clock arrival at the port registers.
     - ``signoff --early`` sdc item at both levels in CI; run r22: slack
       passes at both levels (the partition's spine inputs +5.4 ps of setup
       at SS and +3.5 ps of hold at FF against their budget)
   * - R8
     - A pipelined synchronous reset left ``ev_ready`` high for three or
       four cycles after ``rst_n`` fell, and the block accepted events that
       reset then discarded.
     - serious
     - Revised after the second review (S2): reset assertion is synchronized
       too, and ready and valid outputs are low from edge 6 of a core reset.
       A transfer before edge 6 is accepted and lost with the state, which
       the specification states.
     - ``resetcore``, ``resetboth``
   * - R9
     - An overflow probe that cleans up to 32 lines held its bank while
       ``cr_ready`` was low, so a slice that waits for ``ev_ready`` before it
       accepts a clean request deadlocks.
     - serious
     - A probe is granted only when the clean-request queue has room for
       every line it can clean.
     - ``overflow`` with ``cr_ready`` held low while events continue on the
       same bank; ``line_state`` Murphi model
   * - R10
     - The two halves of the command handshake were reset by different
       resets, so a reset of one domain made a phantom or repeated command.
     - serious
     - Both halves are held in reset while either reset is active.
     - ``resetcore``, ``resetapb``, ``resetboth``
   * - R11
     - Page X, last in epoch 4, was not queued again when dirtied in epoch 6,
       so the filter missed it.
     - serious
     - Both previous-page registers are cleared at every flip and at reset.
     - ``prevpage``
   * - R12
     - The overflow walk read the count row and then probed each set.
     - minor
     - The row read is the probe, and one read-modify-write cleans both
       sets.
     - ``overflow`` (walk length recorded in the run record)
   * - R13
     - One probe slot in four drops a bank to 0.375 events a cycle during a
       walk, which was unstated.
     - minor
     - The specification states the rate.
     - ``fliptraffic`` measures the slowest port during a walk
   * - R14
     - The die width summed to 334 um, and the boundary budget left out
       data derate, divergent-tree OCV and the spread between trees.
     - minor
     - Figures restated in the specification.
     - Flat timing script, run r24: setup +37.5 ps at SS and hold +9.3 ps
       at FF on block inputs into the partitions, with timing views that
       carry the derates (run r22 had -10.4 and -0.9 ps, run r21 +1.3 and
       +0.4 ps)
   * - R15
     - At queue depth 16 a partition has about 5,400 to 6,700 flops against
       four chains of 1,400.
     - minor
     - The number of chains follows the flop count: five per partition at
       depth 16.
     - Chain check on the routed databases, run r18: five chains of at
       most 1,344 flops in each partition

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With every ingress and page queue full, a flip reaches the banks
       before the queued events commit, and those events land in the new
       epoch. The checkpoint misses them and no status shows when accepted
       events have committed.
     - serious
     - An event belongs to the epoch in which it commits. ``EVENTS_IDLE``
       and ``PAGES_IDLE`` in ``STATUS`` show when every accepted event has
       committed and every page has reached the filter, and software stops
       traffic and waits for them before it flips.
     - ``fullslots``, ``walkskip``, ``prevpage``: each flip follows a poll
       of ``STATUS`` for both idle bits, and the walk and the queries must
       find every event accepted before it
   * - S2
     - An asynchronously asserted reset that gates ``ev_ready``,
       ``cr_valid`` and ``qry_req_ready`` changes them just before a clock
       edge, inside the setup window of a slice that is not being reset.
     - serious
     - Reset assertion is sampled by the synchronizers too, so these outputs
       change only just after ``clk`` edges.
     - ``resetcore``
   * - S3
     - A query and an insert that meet on one Bloom row in the same cycle
       have no defined read result, and a recorded page can miss.
     - serious
     - The bit that is being written is forwarded into the read data as 1.
     - ``query``: pages whose rows collide are queried in their insert's
       cycle, and the run fails if no read meets a write (12 of 12 trials
       met one in the last run)
   * - S4
     - A flip that the core accepted before ``presetn`` completes, while the
       plan said a command cut by reset is not executed. Software then
       repeats it and gets an error.
     - serious
     - A command that reached the core executes once and its response is
       lost. Software reads ``EPOCH`` and ``STATUS`` after an APB reset.
     - ``resetapb``

Partition floorplan review
--------------------------

The partition floorplan changed at run r14 (memory rows with a 28 um ingress
strip, at the outline of the 53% target). Its note was reviewed twice from
the requirements alone, first in the form of run r11 and then in the form
adopted. Each finding came with a failing case worked by hand.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - With a soft blockage under the memory columns (r11), the band's
       729 um2 of rows counted towards the utilization but took no cells:
       over the rows that cells could use, the utilization was 57.4%, not
       52.0%.
     - medium
     - The band is open to placement, and the ingress strip is 28 um wide so
       that the queues no longer spill past the first column.
     - run r14: 0 overflow at global route, 52.0% over every row
   * - F2
     - The blocked band was a plain channel 14.16 um from memory to memory,
       against the 12 um allowed.
     - medium
     - As F1: the band holds cells (the page queue and the walker).
     - run r14, ``p14_tracker_grt.png``
   * - F3
     - Figures of the note did not recompute: the width and height rows did
       not add up to the die, one utilization figure named no run, the flop
       count differed between sections, and the top's height used the old
       partition height (237.6 um, 1.47:1, for 216.0 um and 1.62:1).
     - low
     - The rows are restated from the placed memory table, each table names
       its run, and the top's outline follows the partition.
     - the specification's floorplan section
   * - F4
     - An 8.36 um count or log memory can be crossed by one M5 strap of a
       net instead of two, depending on the strap offset. That strap then
       carries the memory's 4.8 mA and drops 5.3 mV at 0.63 V against the
       0.75% share of 4.7 mV.
     - medium
     - None needed at this outline: with the 1.2 um strap offset every count
       and log memory is crossed by two straps of each net, counted on run
       r14's grid. A new memory place must be counted again.
     - run r14 grid stage (count of M5 straps over each memory); run r22,
       the partition's IR in sign-off 0.34% and 0.33%, and 0.59% and 0.55%
       in the project's own check

Review of the OVERFLOWS ECO
---------------------------

The plan of the functional ECO (:doc:`eco1`) and the definition of
``OVERFLOWS`` in :doc:`interface` were reviewed once by a reviewer who had
only the requirements, the specification, the interface note and the plan.
Each finding came with a failing case. The ECO stage and its tests are not
built yet, so a finding that they must cover is marked open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A new leaf buffer fed from the spine tap bypasses the spine's delay
       buffers and clocks its registers about 160 ps early, so skew passes
       100 ps and hold fails into them.
     - serious
     - The plan feeds a new leaf from the net that drives the existing leaf
       buffers, and its arrival must lie within the leaves' spread.
     - open: ``check-clock`` on the ECO's database
   * - E2
     - The changed registers were listed by hand, and a changed clock-gate
       enable would not be replaced; new registers on a gated leaf count only
       when that leaf is enabled.
     - serious
     - Changed registers and enables come from a mismatch run of the release
       netlist against the patched synthesis; the new registers join
       ungated leaves.
     - open: ``equiv`` in the ECO's sign-off, gate-level bench
   * - E3
     - A read of 0x020 during a core reset could alias to ``ID`` (index 0)
       and return its value without an error, or other offsets could alias
       to 0x020.
     - medium
     - ``OVERFLOWS`` is decoded on ``apb_paddr[11:2]``, ``ID`` stays inside
       the 0x000 to 0x01C range, and the ECO's tests read and write 0x020
       in normal use and inside each reset window.
     - open: the ECO's bench patch
   * - E4
     - The ``CMD`` table still cleared "the four counters" while
       ``OVERFLOWS`` is cleared too.
     - low
     - The table says the counters, five from release 1.3.
     - the interface note
   * - E5
     - A gap in ``WALK_BUSY`` between the pending bit and the partition's
       own busy would count one walk twice.
     - medium
     - The note states that ``WALK_BUSY`` has no gap inside a walk; two
       overflowed epochs in a row must add exactly 4 each.
     - open: the ECO's bench patch
   * - E6
     - A walk that ends before the partition's overflow flag takes the new
       walk's value would be counted with the old flag.
     - medium
     - The note gives when the flag changes (when the log closes, before
       the walker reads the log); the tests run an overflowed epoch, then an
       empty one, then an overflowed one.
     - open: the ECO's bench patch
   * - E7
     - The plan's free-area figures around ``u_regs`` did not add up (more
       cell area than the window holds), and ``u_apb`` had no room
       analysis.
     - medium
     - The figures were removed; free sites are measured from the release
       database in a window around each group of changed registers before
       the stage is written.
     - open: the ECO stage
   * - E8
     - The estimates left out the ``u_apb`` read data registers (about 73
       changed registers, not 45), the fill of the windows and the existing
       nets that gain loads.
     - medium
     - The estimate was recounted, and becomes the ECO's goals once the
       netlist change is counted on the release database.
     - open: the ECO's sign-off configuration
   * - E9
     - Adding each cone separately duplicates shared logic, cone inputs may
       sit behind repair buffers, and cells left without a load can leave
       floating wires.
     - medium
     - Cones are added once with shared logic, inputs join the routed net
       behind any buffer, and unloaded cells are removed with their wires
       until none is left.
     - open: ``equiv``, gate-level bench and ``routing`` in the ECO's
       sign-off
   * - E10
     - Extra sinks on a leaf delay the registers already on it, and the
       new add path starts at a register that another spine tree can clock.
     - medium
     - Full timing in every mode at SS and FF before routing, and repair of
       every path whose clock or load changed.
     - open: ``slack`` in the ECO's sign-off, ``check-flat-timing``
   * - E11
     - Stitching all new registers between one pair of chain neighbours
       mixes leaves in the chain and adds shift links that are not timed.
     - medium
     - Each new register goes beside a neighbour on its own leaf; shift
       mode is timed at SS and FF and chain 21 is simulated again.
     - open: ``scan-sim-dlt_cluster`` and ``check-chains`` on the ECO
   * - E12
     - Removed cone cells and decap are start cells that the ``[frozen]``
       table did not except, and it did not freeze the grid or the H-tree.
     - low
     - The plan lists the exceptions with their reasons and freezes the
       grid and the H-tree's routing; IR is judged again.
     - open: ``frozen`` and ``ir`` in the ECO's sign-off
   * - E13
     - "A reset of the APB side alone leaves OVERFLOWS as it is" did not say
       whether walks that end during it are counted.
     - low
     - They are counted; the counter resets on the core reset only.
     - open: the ECO's bench patch
   * - E14
     - ``ID`` keeps its value, so software cannot tell release 1.3 from its
       ID.
     - low
     - The plan says that software tells them apart by reading 0x020.
     - the plan
