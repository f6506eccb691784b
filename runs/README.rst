Runs
====

Every run at SS (0.63 V, 100 C) with 5% derates, 10% on the memories'
typical-only views, 27 ps setup uncertainty and ideal clocks, unless its
record says otherwise. Hold is not judged before the clock tree. Overflow is
from a global route made by hand on the placed database.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01
     - both
     - synthesis, depth 8 then 16
     - +57.8 / +168 (no wires)
     - 0
     - not judged
     - not run
     - not run
     - 2,881 / 1,024 (depth 8)
   * - r02
     - ``dlt_tracker``
     - detailed placement
     - 0 (worst +34.1)
     - 0
     - not judged
     - 0
     - not run
     - 4,061
   * - r03
     - ``dlt_cluster``
     - detailed placement, first
     - -337.0
     - -26,452
     - not judged
     - 0
     - not run
     - 1,247
   * - r03
     - ``dlt_cluster``
     - detailed placement, clear copies and setup repair
     - -13.8
     - -243
     - not judged
     - not run
     - not run
     - 1,246

   * - r04
     - ``dlt_tracker``
     - detailed placement, count-driven scan
     - 0 (worst +5.7)
     - 0
     - not judged
     - not run
     - not run
     - 3,999
   * - r04
     - ``dlt_cluster``
     - detailed placement, count-driven scan
     - 0 (worst +15.6)
     - 0
     - not judged
     - not run
     - not run
     - 1,245

   * - r05
     - ``dlt_tracker``
     - global route after the tree, 101.52 then 112.32 um high
     - not judged
     - not judged
     - not judged
     - 6,865, then 901 (two iterations by hand)
     - not run
     - 4,000 (placed)
   * - r06
     - ``dlt_tracker``
     - routed, filled, extracted; clock on M4 and M5
     - -15.6
     - -28.5
     - -91.8 (FF)
     - 0 (global route)
     - 2 (router)
     - 4,464 with the tree and hold buffers
   * - r06
     - ``dlt_cluster``
     - routed, filled, extracted (partition views from its tree stage)
     - 0 (worst +12.6)
     - 0
     - -2.8 (FF)
     - 0
     - 0 (router)
     - 1,731.5 (``signoff`` placement)

   * - r07
     - both
     - full ``signoff`` on r06's GDS, and the project's checks
     - -15.6 / -86.5 (``signoff``)
     - see the record
     - -91.8 / -59.0 (``signoff``)
     - not judged
     - partition 2 router markers; top 641 M6 width markers
     - 4,470.8 / 1,731.5 (``signoff``)

   * - r08
     - ``dlt_tracker``
     - routed, ECO, filled, extracted; full ``signoff``
     - +6.3 (``signoff``)
     - 0
     - -18.4 (FF, ``signoff``)
     - 0
     - 2 router markers after the ECO's routing
     - 4,498.9 (``signoff``)
   * - r08
     - ``dlt_cluster``
     - routed, ECO, filled, extracted (partition views from its tree stage)
     - +40.8
     - 0
     - +2.5 (FF)
     - 0
     - 0 (router)
     - see the record

   * - r10
     - both, from an empty build folder
     - GDS, views, ``signoff`` at both levels
     - partition -5.8, top +28.5 (after extraction)
     - see the record
     - partition -17.2, top +4.3
     - 0 (top), partition not judged
     - partition 3 markers, top 0
     - see the record

   * - r11
     - ``dlt_tracker``, 101.52 um high, ingress strip 24 um, band blocked
     - global route after the tree; then routed
     - -33.5
     - -67.9
     - -51.4
     - 0 after 9 extra passes
     - 0 (router)
     - 4,622.9
   * - r12
     - ``dlt_tracker``, memories alternating between the rows
     - global route after the tree, stopped
     - not judged
     - not judged
     - not judged
     - 26,052 (first pass)
     - not run
     - 3,997.0 (placed)
   * - r13
     - ``dlt_tracker``, ingress strip 24 um, band open
     - global route after the tree, stopped in its repair
     - not judged
     - not judged
     - not judged
     - 512 after 20 extra passes
     - not run
     - see the record
   * - r14
     - ``dlt_tracker``, ingress strip 28 um, band open (adopted)
     - global route after the tree
     - -4.8
     - -10.2
     - -43.2
     - 0 after 7 extra passes
     - not run
     - 3,991.0 (placed)
   * - r15
     - ``dlt_tracker``, ingress strip 28 um, band blocked but for its edges
     - global route after the tree
     - -1.5
     - -1.5
     - -61.6
     - 0 after 6 extra passes
     - not run
     - see the record

   * - r16
     - both, at the 53% outline
     - GDS, views, ``signoff`` at both levels
     - partition +0.6, top +39.8 (``signoff``)
     - 0
     - partition -3.9 (FF), top +0.8 (``signoff``)
     - 0 (partition)
     - 0 at both levels
     - partition 4,592.3, top 1,420.6 (``signoff``)
   * - r17
     - top grid and partition touch-up, trials on r16's databases
     - power grid; touch-up
     - partition +0.4 (touch-up trial)
     - 0
     - partition -4.0 (FF, touch-up trial)
     - not judged
     - not run
     - see the record
   * - r18
     - both, release run from a clean clone
     - GDS, views, ``signoff`` at both levels
     - partition +0.6, top +16.0 (``signoff``)
     - 0
     - partition -3.9 (FF), top +5.3 (``signoff``)
     - 0 (both)
     - 0 at both levels
     - partition 4,592.3, top 1,454.2 (``signoff``)

   * - r19
     - both, from r18's routed partition: cross-corner hold swap, hold into
       the partitions
     - GDS, views, ``signoff`` at both levels
     - partition +0.5, top +24.1 (flow)
     - 0
     - partition +3.0 (FF), top +7.6 (flow); flat +2.2
     - 0 (both)
     - 0 at both levels
     - partition 4,594.1, top 1,442.4 (own check)
   * - r20
     - ``dlt_tracker``, memories' grid halo 0.54 um (not adopted)
     - partition views
     - -5.5 (flow)
     - see the record
     - +0.3 (FF, flow)
     - 0
     - 0
     - see the record

   * - r21
     - both, grid ECO on the routed partition
     - GDS, views, ``signoff`` at both levels
     - partition +1.5, top +1.3 (``signoff``)
     - 0
     - partition +2.8 (FF), top +5.7 (``signoff``)
     - 0 (both)
     - 0 at both levels
     - see the record
   * - r22
     - both, clean checkout, clock tree cut at the memory channels
     - GDS, views, ``signoff`` at both levels
     - partition +5.4, top +5.0 (``signoff``); flat -10.4
     - 0
     - partition +2.0 (FF), top +10.7 (``signoff``); flat -0.9
     - 0 (both)
     - 0 at both levels
     - partition 4,527.9, top see the record
   * - r23
     - top, H-tree spacing trials (not adopted)
     - GDS, views
     - see the record
     - see the record
     - see the record
     - 0
     - not run
     - see the record
   * - r24
     - both, clean checkout, views with their derates, H-tree spacing rule
     - GDS, views, ``signoff`` at both levels
     - partition +5.4, top +31.7 (``signoff``); flat +11.6
     - 0
     - partition +2.0 (FF), top +5.0 (``signoff``); flat +1.9
     - 0 (both)
     - 0 at both levels
     - partition 4,527.9, top 1,425.8 (``signoff``)
   * - r25
     - both, one ``make signoff`` from a clean clone of commit fa5d41d
     - GDS, views, ``signoff`` and own checks at both levels
     - as r24
     - 0
     - as r24
     - 0 (both)
     - 0 at both levels
     - as r24

   * - r26
     - both, release run of release 1.2 from a clean clone of commit eb497d9
     - GDS, views, ``signoff --release`` and own checks at both levels
     - as r24
     - 0
     - as r24
     - 0 (both)
     - 0 at both levels, and in four more DRC draws at the partition and two
       at the top
     - as r24

   * - r27
     - both, release run of release 1.3 from a clean clone of commit b2ea7b0,
       brought to f3ace31 for the partition's window stage
     - GDS, views, ``signoff --record`` and ``--release``, and own checks at
       both levels
     - partition +0.8, top +1.5 (``signoff``); flat +1.5
     - 0
     - partition +1.7 (FF), top +11.5 (FF) (``signoff``); flat +3.7
     - 0 (both)
     - 0 at both levels
     - partition 4,873.4, top 1,454.8 (``signoff``)

   * - r28
     - both, repaired walker in the 137.376 x 105.84 um partition, main
       checkout at ecb6c55
     - GDS, views, ``signoff --record`` and full ``signoff``, own checks in
       part
     - partition +2.2, top +13.8 (``signoff``); flat +9.9
     - 0
     - partition +0.7 (FF), top +10.2 (FF) (``signoff``); flat +3.2
     - 0 (both)
     - 0 at both levels
     - partition 4,953.1, top 1,434.4 (``signoff``)

   * - r29
     - ``dlt_tracker``, M5 straps at 2.7 um, clone of b9542ac with r28's
       build copied
     - first ECO stage; stopped in the touch-up's routing
     - -29.8 at global route; +5.6 after the first ECO stage
     - -516.6 at global route
     - -6.8 after the first ECO stage
     - 0
     - not run
     - not read

   * - r30
     - ``dlt_tracker``, edge strap pairs, clean clone of 693f158
       (``make signoff --release``)
     - touch-up ECO; stopped in the window stage
     - +9.3 at global route; +2.5 after the touch-up
     - 0 after the first ECO stage
     - -0.9 after the touch-up
     - 0
     - 0 after detailed routing
     - not read

   * - r31
     - both, touch-up inserting hold buffers, clone of cc89618 on r30's
       build from the touch-up on
     - GDS, views, ``signoff --record`` at both levels, own checks
     - partition +3.3, top +15.2 (``signoff``); flat +5.4
     - 0
     - partition +1.8 (FF), top +12.1 (FF) (``signoff``); flat +3.8
     - 0 (both)
     - 0 at both levels
     - partition 4,912.3, top 1,439.2 (``signoff``)

   * - r32
     - both, clean clone of cc89618 (``make signoff --release``)
     - touch-up ECO of the partition; stopped, the same figures as r30 and
       r31 up to there
     - as r31
     - as r31
     - as r31
     - 0
     - not run
     - not read

   * - r33
     - ``dlt_tracker``, walker group map, clone of 5137a48 at 137.376 um
       and a copy at 137.808 um
     - detailed routing of both; stopped
     - -1.6 and -4.0 at global route
     - -2.6 and -13.8 at global route
     - not judged
     - 0 (both)
     - not reached
     - 4,462.0 and 4,460.1 placed

   * - r34
     - ``dlt_tracker``, group map and 137.808 um outline, clean clone of
       2eda303
     - final database and views; the top started
     - -1.1 (flow's final report)
     - -1.9
     - -2.6 at FF (flow's final report)
     - 0
     - 0 after detailed routing
     - 5,088.2 final

   * - r35
     - ``dlt_tracker``, window stage leaf move (commit 6a5b95e), copy of
       r34's build
     - window stage; stopped, no leaf found, taken back
     - as r34
     - as r34
     - as r34
     - 0
     - not run
     - not read

From r05 on, the columns for r05 and r06 hold the flow's own reports after
the clock tree with propagated clocks, at SS for setup and FF for hold.

Releases: 1.0 is commit 893d4d4 (run r18), 1.1 commit 8fd83fc (run r21),
1.2 commit eb497d9 (run r26), the first signed off, and 1.3 commit
939928f (run r27).

Records: ``r01_first_synthesis.rst``, ``r02_tracker_place.rst``,
``r03_cluster_place.rst``, ``r04_count_scan_place.rst``,
``r05_partition_congestion.rst``, ``r06_first_routing.rst``,
``r07_first_signoff.rst``, ``r08_clock_gates_spine_eco.rst``,
``r09_clock_leaves_touch_up.rst``, ``r10_tree_leaves_full_pass.rst``,
``r12_staggered_memories.rst``, ``r14_partition_outline.rst`` (r11, r13 to
r15), ``r16_outline_full_pass.rst``, ``r17_top_grid_spine_hold.rst``,
``r18_release.rst``, ``r19_cross_corner_hold.rst`` (r19, r20),
``r21_grid_eco.rst``, ``r22_channel_clock.rst``, ``r23_htree_spacing.rst``,
``r24_view_derates.rst``, ``r25_make_signoff.rst``,
``r26_release.rst`` (with ``r26_mutant_reasons.rst``),
``r27_release.rst``, ``r28_outline_walk.rst``,
``r29_strap_pitch.rst``, ``r30_edge_straps.rst`` and
``r31_hold_window.rst`` (r31, r32), ``r33_group_skip.rst`` and
``r34_group_skip_layout.rst`` (r34, r35). Each record's
figures come from the commit that adds it. ``history.rst`` lists what the
closure work closed and the attempts that it kept for the record.
