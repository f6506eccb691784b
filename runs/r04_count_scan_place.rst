Both levels placed after the count-driven scan
==============================================

The mutant runs showed that no output depended on the count memories: a
mutant that stopped their writes survived every bench run. The row scan now
cleans a set's closing lines only when the set's closing count is non-zero,
as the requirements describe the scan, and the dirty summaries that fed the
old write decision were removed. Both levels were then rebuilt from
synthesis with ``make check-floorplan`` (6 threads), setup repair at
placement included. Timing as in r02.

.. image:: p04_cluster_place.png

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (synthesis)
     - Flops
     - Utilization
     - WNS (ps)
     - Worst slack (ps)
   * - ``dlt_tracker``
     - 23,290
     - 6,716
     - 52.05%
     - 0
     - +5.7
   * - ``dlt_cluster`` (own cells)
     - 7,079
     - 1,515
     - 10.4% of its rows
     - 0
     - +15.6

::

   dlt_tracker  worst slack max 5.73   (wk_overflow register to its pin)
   dlt_cluster  worst slack max 15.56
   check_floorplan dlt_tracker: 59 passed, 0 failed, 0 open, 1 pending
   check_floorplan dlt_cluster: 76 passed, 0 failed, 0 open, 1 pending

The pending item at both levels is the scan chains, which are not stitched
yet. The top still has five max-slew misses, the worst 426 ps against
320 ps on a buffer that setup repair placed in the Bloom write fanout;
electrical limits are judged again after the clock tree.

Not checked in this run: clock tree, hold, routing, DRC and supply drop.
The partition view used at the top comes from the placed partition with
ideal clocks. All figures rest on the typical-only memory views and are
estimates.
