Tree-stage clock leaves and a full pass from a clean build folder
=================================================================

Run r10 built both levels again from synthesis in an empty build folder,
on the flow of commits c26f0bb to the one that records this run, and ran
``signoff`` on each level. The partition's clock leaves are now cut in the
tree stage; the constraints are read again once the extracted parasitics
are in. Figures are from the flow's own reports unless they name
``signoff``. Excerpts: ``r10/partition_flow.txt``, ``r10/top_flow.txt``,
``r10/tree_trials.txt``, ``r10/signoff_dlt_tracker.txt`` and
``r10/signoff_dlt_cluster.txt``.

Changes
-------

* ``with_settings.sh`` and ``pnr.mk``: stage commands name the level's
  ``config.mk`` instead of carrying every setting, and each stage digests
  the settings sections that it and the stages before it read. An edit of
  the clock tree or ECO settings left the floorplan and placement current in
  this run, as intended.
* ``cts_tree.tcl`` and ``clock_leaves.tcl``: after the builder, leaves whose
  registers span more than 24 um are cut into parts with a driver each, and
  every other leaf driver moves to its registers' centre, before the delay
  buffers, the port registers and the repairs judge the tree. In the
  partition each part's new buffer hangs below the old leaf driver
  (``CLOCK_LEAF_FEED = driver``); at the top beside it (``parent``).
* ``eco.tcl``, ``eco_touch.tcl`` and ``final.tcl``: the constraints are read
  again after the parasitics, so that the register that ``at_mean_arrival``
  picks for the port budgets is the one that sign-off picks. On a preview of
  the top, the flow gave ``slc2_cr_ready`` +5.8 ps where ``signoff`` gave
  -7.5 ps; after the change both gave +14.5 ps for the design's worst setup.
* ``port_registers.tcl``: the top's touch-up moves port registers clocked
  more than 30 ps from their mean to a leaf behind the same gate within
  20 um. It moved none in the final top: the two late ones sit on gated
  branches whose every leaf is as late.
* ``eco_touch.tcl``: a setup repair that stops with RSZ-0074 no longer stops
  the stage.

Tree trials
-----------

Four variants of the partition's tree stage from the same placement, each
taken through the clock tree repair and global routing and judged on
global-route parasitics at SS (``r10/tree_trials.txt``):

.. list-table::
   :header-rows: 1

   * - Trial
     - Leaves
     - Clock pins over 60 ps
     - Slew, worst (ps)
     - Spread (ps)
     - Hold (ps)
   * - A
     - cut at 24 um, below the old driver
     - 0
     - 39.7
     - 149.0
     - -60.0
   * - D
     - the builder's leaves
     - 570
     - 157.0
     - 131.8
     - -49.5
   * - B, C
     - a cluster diameter of 15 um, without and with the cut
     - 552, 0
     - 160.2, 53.1
     - 123.1, 168.9
     - -45.1, -60.8

The cluster diameter barely changed the leaves (269 wide leaves against
278): the wide ones are gated branches, which the builder clusters by count.
Trial A became the flow. A bypass of the gated branches' root buffers, kept
only where it lowered the deviation of the arrivals on placement estimates,
took 1 of 144 and was dropped.

The tree stage balances on placement estimates, which miss the partition's
lateness at bank 0's ingress: on trial A's tree, the mean arrival at the
registers was 237.9 ps on estimates (wire as M5) and 260.5 ps on global-route
parasitics, the latest register 281.7 and 383.2 ps. Along the latest path,
every stage below the H-tree (leaf buffer to clock gate, gate to branch root,
root to leaf, leaf to register) was 22 to 29 ps slower on global-route
parasitics, over nets of 17 to 43 um.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - setup +14.1 ps (ideal clocks)
   * - Tree
     - 278 leaves cut (664 buffers), 48 leaf drivers moved by up to 32.8 um;
       spread 81.6 ps on estimates
   * - Clock tree repair
     - 2,768 hold buffers
   * - Global route
     - setup -7.4 ps, hold -89.0 ps
   * - Detailed route
     - 31 minutes, 1 marker after 64 iterations
   * - ECO stage
     - before: setup -49.1 ps, hold -64.5 ps (constraints read again on the
       extraction); 687 hold buffers, every net routed again: setup
       -15.0 ps, hold -27.7 ps, 14 slew violations, 2 markers
   * - Touch-up
     - setup repair stopped with RSZ-0074; 18 hold buffers; DRT-1231 on
       ``g_bank[2].u_ingress.entry[499]/D`` again, so every net was routed
       again: setup -5.8 ps, hold -17.2 ps, no slew violation, 3 markers

``signoff`` on the partition (``r10/signoff_dlt_tracker.txt``): FAIL with 22
checks passed. The clock slew and the 14 signal slew pins of run r08 now
pass. Failed or open: setup -5.7 ps at SS on 2 endpoints
(``cr_ready`` into ``u_walker.queue_count``) and -3.9 ps on the output
``pg_valid``; hold -17.1 ps at FF on 5 endpoints (``ep_flip`` into
``flip``); port skew 106.5 ps at SS (412 of 3,431 port registers, bank 0's
ingress entries); 3 routing markers at the left edge of bank 0's count
memory; IR drop on VDD 0.77% against 0.75%, which passed in run r08.

Top
---

Built from the floorplan on the partition's final views (``make handoff``).
A preview on the partition's clock-tree views, earlier in the run, found the
reference register and port register problems above; its figures are not
used.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Tree
     - 23 clock gates moved, 48 leaves cut (64 buffers), 2 buffers behind
       each spine tap (spine mean 477.6 ps on estimates, partitions
       472.5 ps), 469 hold buffers in the clock tree repair
   * - Global route
     - setup +1.9 ps, hold -8.8 ps
   * - Detailed route
     - no marker
   * - ECO stage
     - 4 hold buffers: setup +28.5 ps, hold -0.1 ps
   * - Touch-up
     - 2 of 50 port registers over 30 ps from their mean (worst 55.2 ps),
       none movable; setup +28.5 ps, hold +4.3 ps, no slew violation

``signoff`` on the top (``r10/signoff_dlt_cluster.txt``), after the
partition's run: FAIL with 26 checks passed. Setup, hold, clock slew, port
skew, DRC and LVS pass; port skew passed where the pending row still named
run r09's miss, which is what failed the clocks check. Open: IR drop on VSS
3.69% against 2.25% at ``u_trk0`` (3.67% in r09), and levels, since the
partition's own run says FAIL.

Own checks on both levels (``make`` targets of ``make signoff``):
flat timing over both levels met (setup +14.1 ps at SS, hold +1.0 ps at
FF; block inputs into the partitions +17.8 ps at SS, where r08 missed by
26.1 ps); clock insertion 495.5 ps at SS within 595 ps, skew 164.6 ps at SS
and 123.8 ps at FF against 100 ps, tap spread 5.4 ps; hold buffers 5.28% of
the block's cell area, no SLVT; chains, utilization and channels as before;
IR drop 2.21% and 2.15% on the partition, 2.72% and 3.99% at the top with
assumed bumps; scan shift through 5 of 5 partition chains and 23 of 23 top
chains passes; the four-state reset run passes.

Not run or not kept
-------------------

* The partition's grid change (wider M5 straps, M4 straps every 5.4 um, a
  smaller memory halo) was not run.
* The tree trials' databases were in a cache folder and are not kept; their
  settings and figures are in ``r10/tree_trials.txt``.

.. image:: p10_cluster_final.png
