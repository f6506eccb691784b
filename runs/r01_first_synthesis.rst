First synthesis and the ingress depth
=====================================

Both levels were synthesized at full size with the slow-corner libraries,
ingress depth 8, before any placement. The partition netlist was then
rebuilt at depth 16.

.. list-table::
   :header-rows: 1

   * - Level
     - Depth
     - Cells
     - Logic cells
     - Flops
     - Cell area (um2)
   * - ``dlt_tracker``
     - 8
     - 20,097
     - 18,484
     - 5,025
     - 2,880.6
   * - ``dlt_cluster`` (own cells)
     - 8
     - 7,080
     - 6,506
     - 1,512
     - 1,024.2
   * - ``dlt_tracker``
     - 16
     - 23,548
     - 21,754
     - 6,724
     - 4,061 after placement

At depth 8 the block would hold about 4 x 20,100 + 7,100 = 87,500 cells
against the estimate of 111,000, and each partition 20,100 against 25,000.
The queue is the only sizing parameter, and each entry of the four queues
adds about 400 cells, so depth 16 comes nearest both estimates (about
101,000 for the block before clock tree and hold buffers). Depth 16 raises
the partition to 6,724 flops, which needs five scan chains of at most 1,500,
so the scan ports were widened to five per partition and 23 at the top.

The ideal-clock timing check of the synthesized netlists at SS gave +57.8 ps
for the partition and +168 ps for the top once its high fanout nets were
buffered (from ``make synth-sta-<level>``; no wires).
