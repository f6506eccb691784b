Release run
===========

Run r18 is the release run of release 1.0. A clean clone of commit e1af6b8
(the top's grid at a 4.64 um pitch, the top's ECO hold margin of 12 ps, the
hand-off tap and slack reports) ran ``make handoff``, which built both
levels from synthesis to GDS and views in 107 minutes on eight threads.
The clone was then brought to commit d9b09cf, which changed the pending
rows, the documents and the README but no input of the flow, and ran
``make signoff``. Every one of its 66 stages was current, so the databases
are those of commit e1af6b8. ``make signoff`` ran ``signoff`` on the
partition and then on the top, and then the project's own checks, in
52 minutes, and ended with an error, as it does when any step fails.

The top's ``signoff`` failed on its record only: cell area 1,454.2 um2
against the recorded 1,420.6 um2 and setup +16.0 ps against +39.8 ps, both
from run r16. The new grid and hold margin moved them, so ``signoff run
signoff/dlt_cluster.toml --record`` ran once more on the same databases and
renewed the top's rows of ``signoff.csv``. Its verdict is the top's verdict
below.

Excerpts: ``r18/partition_flow.txt``, ``r18/top_flow.txt``,
``r18/signoff_dlt_tracker.txt``, ``r18/signoff_dlt_cluster.txt`` (the run
inside ``make signoff``), ``r18/signoff_dlt_cluster_record.txt``,
``r18/own_checks.txt``, ``r18/htree_taps.txt``, ``r18/port_slack.txt``, and
the picture ``p18_cluster_gds.png`` from the hand-off.

Partition
---------

The partition's flow gave the figures of run r16 to the ps, as its inputs
did not change: no overflow at global route, no marker after detailed
routing, setup +0.6 ps and hold -3.9 ps after the touch-up. ``signoff``:
SIGNOFF OPEN, 27 checks passed, slack open on the five spine inputs. The
bench, coverage and mutants ran with the new ``fullslots`` step: mutants
28 of 30 (was 26) and 19 of 20 in control.

Top
---

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
     - r18
   * - Setup after the touch-up (flow)
     - +39.8 ps
     - +16.0 ps
   * - Hold after the touch-up (flow)
     - +0.8 ps
     - +5.3 ps
   * - Hold buffers, share of cell area
     - 4.91%
     - 7.11%
   * - IR drop in ``signoff``, VDD and VSS
     - 2.30%, 2.26%
     - 1.95%, 1.42%
   * - IR drop, own check, top and both levels together (VDD)
     - 2.81%, 3.83%
     - 1.98%, 2.82%
   * - IR drop, own check, top and both levels together (VSS)
     - 2.98%, 4.04%
     - 1.69%, 2.59%
   * - H-tree tap spread at SS
     - 7.9 ps
     - 13.4 ps
   * - Flat hold at FF, partitions into the spine
     - -6.0 ps
     - +7.5 ps
   * - Flat hold at FF, block inputs into the partitions
     - +2.0 ps
     - -0.6 ps

The IR drop at the top came out as the r17 trial predicted. The top's setup
fell from +39.8 to +16.0 ps and the tap spread grew from 7.9 to 13.4 ps,
still within 15 ps. Both are first seen in this run, and their cause has not
been traced; the doubled via stacks from M5 to M8 stand on the M6 and M7
tracks that the H-tree and the top's long nets use, which is the likely one.
The hold repair took the top from -29.9 ps to +5.6 ps against a margin of
12 ps, which it did not reach, so flat hold on the block inputs went from
+2.0 to -0.6 ps while the partition-to-spine paths went from -6.0 to
+7.5 ps.

Own checks
----------

Passed: floorplan at both levels (one pending row, the chains, traced
after routing instead), four-state reset, hold-buffer area and SLVT share,
chain tracing, utilization and channels, IR drop at the top and for both
levels together, and the scan shift simulation of every chain at both
levels. Failed: flat timing (hold -0.6 ps at FF) and clock skew (143.8 ps
at SS). Pending: the partition's IR drop in the own check, 0.84% and 0.90%
against 0.75%.

Not run
-------

``signoff run --release``, because items are pending. The lock check is
N/A in the clone, which has no locked limits beside it; ``signoff lock`` in
the working repository passed.
