Clock gates, spine latency and the ECO stage
============================================

Run r08 took both levels through the flow again after changes aimed at the
misses of runs r06 and r07. The partition ran from the floorplan to GDS; the
top ran on the partition's views from its clock tree stage
(``abstract-cts-dlt_tracker``), as in r06, so that both could run side by
side. Every figure here is from the flow's own reports at SS and FF with the
memories' typical-only views, unless it names ``signoff``.

Changes
-------

* Clock gates (``cts_tree.tcl``): before the tree, every gate takes
  ``ICGx4_ASAP7_75t_L`` and moves to the centre of the registers that it
  clocks. In r06 the ingress entries' gates stood at the slice edge, up to
  16 um from their registers, and the RTL's ``ICGx1`` took 110 ps at SS to
  drive that wire.
* Spine latency (``cts_tree.tcl``): buffers in series behind each spine tap
  until the spine registers' mean arrival is within 15 ps of the partitions'
  (their clock pins' arrival plus 248 ps, the routed partition's mean from
  pin to register in r06).
* H-tree (``htree.tcl``): its buffers are fixed while the tree builder runs;
  in r06 and in the first top tree of this run the builder had moved the
  spine taps up to 93 um from the arms' ends.
* Scan inputs get a port buffer in the stitching script, as the scan outputs
  have since r06 (``signoff`` electrical listed ``scan_in[1]`` and
  ``scan_in[4]`` in r07).
* Slew repair keeps a 20% margin before routing (27 pins up to 50 ps over
  the 320 ps limit after routing in r06).
* Setup repair at global routing holds the flops' and clock gates' scan
  enables low rather than the scan enable port, so that the chains' last
  flops through their AND gates meet the functional budget of the scan
  outputs; the partition's view keeps those arcs (clock to ``scan_out[4]``
  603 ps at SS in r06's view, against the 459 ps that the budget leaves).
* A new ECO stage (``eco.tcl``) after detailed routing: extraction read into
  each corner, slew, setup and hold repair, legalisation of the new and
  changed cells only, and routing again.
* Power grid (``pdn.tcl``): the M5 to M8 via stacks take at most six rows of
  cuts, so that their M6 pads are 454 nm tall against the deck's 640 nm
  limit on M6's vertical width (641 markers in r07).

Tried and dropped
-----------------

* Feeding a late gated branch's clock gate from a higher net of the tree,
  chosen on placement-estimated arrivals: the latest gated branch was 22.4 ps
  after the mean there, and no higher net brought it closer; after global
  routing the same branches were up to 105 ps late at FF. Placement
  estimates do not show the lateness that the routed clock wires give.
* Hold repair at global routing on frozen parasitics: ``write_spef`` writes
  only extracted parasitics, so the global-route estimates cannot be frozen,
  and hold repair under incremental routing had not ended after 40 minutes
  in r06.
* An ECO that removes only the touched nets' wires: on r06's routed
  partition (1,296 hold endpoints, 105 buffers before the limit in a trial
  with a 0.3% buffer limit) the detailed router's first pass stood at 447,834
  markers half-way after 9 minutes, as long as a full route, and was
  stopped. The ECO stage therefore routes all nets again from their guides
  when it changes anything.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Tree
     - 144 clock gates set to ``ICGx4`` and moved by up to 53.6 um; spread of
       register arrivals 69.5 ps, 56.5 ps after 16 delay buffers were
       bypassed; 2 port registers moved
   * - Tree stage repair
     - 2,951 hold endpoints, 2,013 hold buffers; worst setup +12.0 ps,
       worst hold -21.4 ps
   * - Global route
     - no overflow; before repair setup -117.1 ps and hold -84.6 ps; after
       setup -5.4 ps and hold -61.3 ps (hold not repaired there)

Top
---

.. list-table::
   :header-rows: 1

   * - Try
     - Tree stage repair
     - Global route
   * - first: clock gates moved, spine taps movable, no spine buffers
     - 4,305 hold buffers; setup -31.9 ps, hold +0.6 ps
     - setup +2.3 ps, hold -4.6 ps
   * - second: 5 buffers behind each spine tap (spine 321.5 to 465.1 ps,
       partitions 461.1 ps), spine taps still movable
     - 326 hold buffers; setup +18.2 ps, hold +7.1 ps
     - setup +6.9 ps, hold -11.6 ps
   * - third: H-tree fixed during the tree builder, 1 buffer behind each
       spine tap (spine 396.4 to 448.4 ps, partitions 460.1 ps)
     - 443 hold buffers; setup +18.0 ps, hold +5.4 ps
     - see below

The taps of the third try stand at the arms' ends (``r08/top_htree_taps.txt``).

Top after routing (``r08/top_flow.txt``): no router violation after the
route and after the ECO; the ECO found setup +36.3 ps, hold -2.7 ps and no
slew violation, added 8 cells on 16 nets and routed all nets again, and left
setup +40.8 ps and hold +2.5 ps.

Partition after routing (``r08/partition_flow.txt``): the route ended with no
router violation; the ECO found setup -5.4 ps, hold -66.2 ps on 1,038
endpoints (the ingress entries again) and 18 slew violations, inserted 586
hold buffers (1,129 nets), and routed all nets again in 97 minutes, which
left 2 router violations. After it: setup +4.2 ps, hold -17.3 ps at FF on
``rst_n`` into the reset synchronizer's first stage, whose leaf net takes
68.6 ps at FF, and 14 slew violations. The ECO's own hold repair works on
the extraction before the new routing, and the routing again of every net
changes the wires that it judged.

.. image:: p08_tracker_final.png

Sign-off and own checks
-----------------------

``signoff run`` in full on the partition (``r08/signoff_dlt_tracker.txt``)::

   SIGNOFF FAIL dlt_tracker (not signed off): 23 passed; failed: slack,
     electrical; open: routing, clocks, record

Setup is met (+6.3 ps). Hold misses by 18.4 ps at FF on 7 endpoints (the
spine inputs ``rst_n`` and ``ep_flip``), 14 pins exceed the 320 ps slew
limit by up to 25 ps, 2 router markers stand beside bank 0's count memory,
and bank 0's ingress entries still miss port skew (112.3 ps against
45.5 ps) and clock slew (154.4 ps at TT against 60 ps). The rows of the scan
port buffers and of setup passed and were removed from ``signoff/pending``.

The project's own checks ran on the final databases of both levels, the top
routed on the partition's clock-tree views and timed with its final
SPEF and netlist:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-clock`` (``r08/clock.md``)
     - insertion 493.6 ps at SS (met), tap spread 7.3 ps (met, 17.7 ps in
       r07), skew 181.5 ps at SS (miss, 317.0 ps in r07)
   * - ``check-flat-timing`` (``r08/flat_timing.md``)
     - setup -26.1 ps at SS on block inputs into the partitions, hold
       -7.7 ps at FF (-118.4 and -89.6 ps in r07); spine to partition and
       partition to spine met at both corners
   * - ``check-area`` (``r08/area.txt``)
     - hold buffers: partition 4.21%, block 4.26%, the top within 10% (23.2%
       in r07); SLVT 0%
   * - ``check-ir`` (``r08/ir.txt``)
     - partition 2.18% and 2.30%, top 2.47% and 5.14% (VDD, VSS) with
       assumed bumps; the top's VDD is over 2.25% since the via stacks take
       six rows of cuts
   * - ``check-chains``, ``scan-sim-LEVEL``, ``check-utilization``,
       ``test-four-state``, ``check-floorplan``
     - pass, with utilization 44.4% and the unstitched placed top pending
       as before

``signoff run`` in full on the top, on its GDS merged with the partition's
routed GDS and the partition's routed views (``r08/signoff_dlt_cluster.txt``)::

   SIGNOFF FAIL dlt_cluster (not signed off): 24 passed; failed: drc, slack,
     clocks, electrical; open: levels, record

DRC, slack, electrical and port skew failed only on pending rows that nothing
failed under any more: the M6 width markers are gone with the six-row via
stacks, the scan outputs meet their functional budget, the slice input hold
and the port skew pass, and the scan output buffers are in. They were
removed from ``signoff/pending``. Left: the clock slew at ``lookup_page[0]``
(118.1 ps at TT against 60 ps), levels (the two runs went side by side, so
the top's read no finished partition run on this GDS; the partition's run
says FAIL) and record.

Not run: ``make handoff``, since its targets would rebuild the top on the
partition's final views.
