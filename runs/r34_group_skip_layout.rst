Run r34: the walker's group map laid out in the 137.808 um partition
===================================================================

Run r34 is ``make handoff-dlt_tracker THREADS=8`` in a clean clone of
commit 2eda303, the first layout of the walker's group skip (run r33) and
of the wider partition outline, followed by the top's flow and the
partition's ``signoff`` run. Its placement and clock tree equal those of
run r33's wide copy. Excerpts: ``r34/partition.txt``,
``r34/partition_window.txt``, ``r34/signoff_partition.txt`` and
``r34/ci_times.txt``. The picture ``p34_tracker_place.png`` is the placed
partition (memories grey with their pin edges red, cells blue, pins
purple); the spine pins are on the south half of the east edge, and the
``wk_start`` and ``rst_n`` registers stand beside them.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - Placement
     - +0.7
     - not judged
     - 53.6% of the rows
   * - Global route
     - -5.2
     - not judged
     - run r30: +9.3
   * - First ECO
     - -0.5 before, +6.2 after
     - -26.8 before, -15.8 after
     - 430 hold buffers (run r30: 31)
   * - Touch-up
     - -1.3
     - -1.9
     - 21 hold buffers and the spine-input chains
   * - Window stage, final
     - -1.1
     - -2.6
     - the flow's own report

Utilization: 54.7% of the rows by the final partition's placed cells, with
329.0 um2 of clock tree and 212.4 um2 of hold buffers left out (the
script of ``check-utilization`` on the final database, target 53% +/- 2
points). The narrower outline would
have ended at about 55.0%.

The partition misses timing at two spine inputs. The touch-up left them
with a window that no buffer chain can fit, and the window stage on the
routed parasitics could not open it:

.. code-block:: text

   cross-corner hold: start$_DFF_P_/D from -15.44 to -2.50 ps (setup -0.13, hold -2.50) over 5 buffers, one of them added
   cross-corner hold: u_ctrl.reset_stage$_DFF_P_/D from -15.82 to -2.47 ps (setup -0.23, hold -2.47) over 5 buffers, one of them added
   eco window: start$_DFF_P_/D from setup -1.34, hold -1.75 to setup -0.87, hold -2.57 ps over 5 buffers
   eco window: u_ctrl.reset_stage$_DFF_P_/D from setup -1.12, hold -1.89 to setup -1.12, hold -1.89 ps over 5 buffers

In run r31 the same two registers kept windows (setup plus hold) of 10.1 and 6.6 ps. The
clock paths on the touch-up's database (``r34/partition_window.txt``) show
the cause for ``start$_DFF_P_``, which captures ``wk_start``. Its clock
comes through ``clkbuf_chan_13``, the copy that the clock tree stage puts
at the south end of the spine strip for the leaf's pins in that channel
(``CLOCK_CHANNEL_SPLIT``). That buffer drives 11 pins within 13 x 5 um, but
its stage reads 66.7 ps at SS and 57.8 ps at FF: the long wire from its
parent leaf sets its delay, which grows only 15% from FF to SS. The port
budget's reference register (``g_bank[0].u_ingress.count[0]``) sits on a
leaf whose last stage reads 38.6 and 21.7 ps. The capture register is
therefore clocked 18 ps before the reference at SS and 38 ps after it at
FF, so that the hold repair at FF costs about twice as much setup at SS as
it gains. No fix was made in this run. Moving these spine-input registers
to a leaf that follows the reference at both corners, for example by
keeping them off the channel copies or by judging the port-register
tolerance at FF as well as at SS, is the next change.

Run r35: a leaf move in the window stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 6a5b95e let the window stage move a register whose setup and hold
together fall short of both targets to the leaf within 20 um, behind the
same clock gate, whose registers arrive closest to the port registers'
mean at SS and FF. On a copy of run r34's build it found the two registers
and no such leaf:

.. code-block:: text

   eco window: start$_DFF_P_ 18.7 ps from the mean, no leaf within reach is closer
   eco window: u_ctrl.reset_stage$_DFF_P_ 18.7 ps from the mean, no leaf within reach is closer

It was stopped there and taken back (commit f447fba). A leaf further away
would bring its own long wire. The change belongs to the clock tree stage,
which should keep the spine-input registers off a channel copy fed over a
long wire.

Partition sign-off
------------------

``signoff run signoff/dlt_tracker.toml`` on the final partition (its own
``--out``, without ``--record``, since the partition misses timing;
``r34/signoff_partition.txt``): SIGNOFF FAIL, 27 passed, failed slack and
record.

- slack: setup -4.0 ps at SS (``rst_n`` to ``u_ctrl.reset_stage``, 3
  endpoints) and hold -3.0 ps at FF (``wk_start`` to ``start``, 2
  endpoints, both modes), the cause above. Listed in ``signoff/pending``.
- record: cell area 5,088.2 um2, synthesized cells 26,526 and wire length
  201,700 um against run r31's recorded 4,912.3, 25,763 and 196,740, as
  the group map and the outline move them. The figures are recorded once
  the partition meets timing.
- Every other check passed, among them DRC, LVS, equivalence, gate-level
  simulation, coverage and mutants, IR 0.39% (VDD) and 0.35% (VSS) with
  ideal supplies at its pins, and port skew 39.5 ps at SS against 45.5 ps
  (run r31: 28.0 ps; the latest is ``u_walker.u_queue.read_pointer[1]``).

Top
---

The top was laid out on these views (``r34/top.txt``; picture of the
hand-off's merged GDS ``p34_cluster_gds.png``). The H-tree stage
reported its six nets routed alone and fixed. The first ECO found +18.7 ps
of setup and -5.2 ps of hold and inserted 208 hold buffers; after the
touch-up the flow's final report reads +7.4 ps of setup at SS and +7.0 ps
of hold at FF.

``check-clock`` (``r34/check_clock.txt``) failed at 100.7 ps of skew at SS
(78.0 ps at FF) against 100 ps. The H-tree part is mended: the taps spread
6.4 ps at SS and 3.3 ps at FF (run r31: 12.6 and 9.2 ps), and the four
partitions' clock pins lie within 1.5 ps of each other. The spread is now
the partitions' own: the latest register is ``u_trk1``'s bank 3
``read_low[18]`` at 417.1 ps, and every partition spans 146.5 to 146.9 ps
from its earliest early to its latest late arrival. Insertion is 417.1 ps
at SS and 282.2 ps at FF, within 595 ps. The partition trees are built
again with the spine-input change, and the skew is judged then.

Own checks
----------

On the final databases of both levels (``r34/own_checks.txt``):

- ``check-flat-timing`` failed: hold -1.2 ps at FF on the paths from the
  partitions to the spine registers (172 endpoints); setup +9.2 ps at SS,
  and the block inputs into the partitions +14.7 ps of setup and +8.8 ps
  of hold.
- ``check-ir`` passed: the partition fed from the top 0.51% (VDD) and 0.64%
  (VSS) of 0.7 V against 0.75%, the top 1.69% and 1.75% against 2.25%, the
  block 2.20% and 2.40% against 3%.
- ``check-area`` passed: hold buffers 4.17% of the partition's cell area,
  9.44% of the top's and 4.53% of the block's, against 10%; no SLVT cell.
- ``check-chains``, ``check-floorplan`` (61 and 78 passed) and
  ``scan-sim`` at both levels (5 of 5 and 23 of 23 chains) passed.

Not run on this layout: the top's ``signoff``, ``signoff --record`` at
either level, and ``test-four-state`` (it reads the RTL, and passed in CI
on commit 230f01d).
