Clock leaves, ECO touch-up and the channel grid
===============================================

Run r09 worked on the partition's clock slew and port skew misses of run r08
from its routed database, and built the top again from the floorplan on
r08's routed partition views with a changed partition grid halo. Figures are
from the flow's own reports at SS and FF unless they name ``signoff``.

Cause
-----

In r08 the partition's clock pins over 60 ps at TT (713 of 6,716) sat on the
leaves of bank 0's and bank 3's ingress entries and of some merge branches.
Each such leaf had a BUFx16f driver with a 9 ps output slew, so the slew came
from the wire. The tree builder gives a gated branch of about 60 registers
four leaves, and the ingress entries' registers are interleaved bit by bit
with the other entries', so a leaf spanned up to 45 um (half-perimeter up to
66 um). Leaf nets are routed on M2 and M3: the global router applies the
clock layer range only to clock nets that clock no register, and the guides
of one such leaf ran 30 um on M3. Over all clock nets of r08's routed
partition, 17.7 mm of wire lay on M2 and M3 and 12.1 mm on M4 and M5.

Changes
-------

* ``clock_leaves.tcl``: leaves whose registers span more than 24 um are cut
  at the median of their longer side until each part is within 24 um; each
  new part gets a buffer of the leaf driver's cell at its centre, fed from
  the driver's input net. The ECO stage runs it before its repair.
* ``eco_touch.tcl``, a new stage after the ECO stage: repair on the ECO
  stage's extraction, then a route of only the touched nets and those of the
  router's markers, with a free site beside each new cell.
* ``pdn.tcl``: the top's partition grid takes a halo of 0.54 um against the
  row keep-out of 1.08 um. The channel has 28 rows, so both edge rails are
  VSS, and with equal halos the M5 straps ended on the line of those rails:
  the two VSS edge rails had no via over 2 x 137 um of channel. A trial on
  r08's database gave a worst VSS cell drop of 1.37% against 5.14%.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ECO stage: clock leaves
     - 279 leaves over 24 um, 386 buffers added
   * - ECO stage: repair, before its routing
     - setup -5.4 ps, hold -66.2 ps on 913 endpoints, 712 hold buffers
   * - ECO stage: all nets routed again (2,123 touched)
     - 63 minutes, 1 marker left; setup -10.3 ps, hold -74.1 ps, 23 slew
       violations
   * - Clock pins over 60 ps at TT after the ECO stage
     - 137 on 11 leaves, worst 119.6 ps (713, worst 154.4 ps in r08)
   * - Touch-up: repair
     - 1,289 hold endpoints, 827 hold buffers, 1,535 nets to route
   * - Touch-up: route of the touched nets
     - stopped with DRT-1231 (no access point on a register's D pin among
       the new hold buffers), then every net routed again

The split made some branches worse. A split leaf's new buffer hangs on the
net that fed the old leaf driver, which for a merge branch is the long net
of the branch's first buffer: ``clkbuf_split_354`` took 123.8 ps at FF and
clocked its registers about 130 ps after the registers that they capture
from, the worst hold path (-74.1 ps). The leaves that still miss at TT
(bank 3's ingress) span only 10 x 12 um, but their drivers stand about 20 um
from their registers. Both point at the tree stage: leaf drivers should sit
at their registers' centre, and gated branches should be split before the
tree builder balances them.

Tried and dropped
-----------------

* Routing only the touched nets in the session that extracted the routed
  database: on r08's route (split, 2,123 nets) the router's first pass stood
  at 677,841 markers and crashed; on r09's ECO database (1,535 nets) it
  stood at 1,176,537 and crashed. A trial that read no extraction stood at
  10,404 markers after its first pass on r08's ECO database. The ECO stage
  therefore routes every net again, and the touch-up reads the ECO stage's
  SPEF instead of extracting.

Top
---

Built from the floorplan on r08's routed partition views (copied aside, since
the partition's own views were being rewritten).

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Tree
     - 23 clock gates moved, 1 buffer behind each spine tap (spine mean
       446.8 ps, partitions 460.9 ps), 567 hold buffers
   * - Global route
     - setup +12.4 ps, hold -10.6 ps
   * - ECO stage
     - 47 leaves split (58 buffers), 287 hold buffers, all nets routed
       again with no marker: setup +1.9 ps, hold -12.5 ps
   * - Touch-up
     - 42 cells, 84 nets routed again: setup +2.3 ps, hold +2.2 ps, no slew
       violation

The touch-up's routing of every net (after DRT-1231) left 1 marker, setup
-1.0 ps, hold -51.0 ps and 3 slew violations (``r09/partition_eco.txt``). That
is worse than r08 in hold, so r08's partition stays the signed-off candidate:
its GDS and views were kept, and the top was run and judged on them. The
final stage had begun on r09's database when it was stopped, so the
partition's final netlist and SPEF in the build folder are r09's; no check
of this record reads them.

Top IR drop (``make check-ir`` on the top only, with r08's partition power)::

   dlt_cluster VDD fed as bumps: worst drop 17.26 mV (2.47%) at u_trk2
   dlt_cluster VSS fed as bumps: worst drop 25.29 mV (3.61%) at u_trk0,
     4 instances over 2.25%

All four instances over the limit are partitions; in r08, 253 cells of the
channel were (5.14%). The partition instances' figure comes from the
analysis drawing each partition's current at the M5 nodes on its centre line.

.. image:: p09_cluster_final.png
