Closure history
===============

What the work up to run r25 closed, with the runs that closed it, and the
attempts that did not.

Closed
------

- the specification, the interface note, the design review table and the
  Murphi models (``make model``, both pass)
- the full RTL of both levels (frozen at commit 6e59f87), the block
  testbench, whose twelve runs pass at both levels, and the partition
  bench, with coverage at 100% of lines and branches after one excluded
  walker branch; every surviving mutant is equivalent to the design, with
  its reason in ``doc/mutants.rst``
- the flow from synthesis to GDS under make: clock trees (the top's H-tree
  script and its tap report), scan stitching by clock leaf, hold repair,
  routing on M2 to M5 in the partition and M2 to M7 at the top, ECO routing
  of touched nets only, fill, extraction, GDS and the hand-off views
- the partition at the outline of the 53% target (runs r11 to r15, r14
  adopted after two reviews of its floorplan note), and both die-area goals
- ``signoff`` at both levels: SIGNOFF PASS for the partition and for the top,
  levels among the top's checks (runs r19, r21, r22 and r24), and one
  ``make signoff`` from a clean checkout with SIGNOFF PASS at both levels
  and every own check passing (run r25, commit fa5d41d)
- the block's clock skew, 78.3 ps at SS and 69.0 ps at FF against 100 ps
  (run r24; 98.7 and 84.3 ps in r22, 145.5 and 111.4 ps in r21), from
  clock trees cut at the partition's memory channels (clock gates copied
  per channel before the tree, and each clock net's pins in further
  channels given a copy of its driver at the channel's band end) and from
  the top's spine trees balanced each on its own, with the latest gates
  lifted above their leaf buffers and the trunk buffers trimmed on the
  extracted wires (run r22). The partition alone spreads 76.4 ps routed,
  against 133.0 ps, and its repair after the tree inserts 2,120 hold
  buffers against 2,660
- the H-tree tap spread, 5.0 ps at SS against 15 ps (15.1 ps in r22): the
  trunk, arms and legs keep a non-default spacing rule through routing
  (twice the minimum on M4, four times on M5 to M7), so that the north
  spine tap's net, which ran on the next track beside the west arm and put
  5.5 fF on it alone, now runs elsewhere; the arms' coupling fell from
  16.2 to 6.7 fF and both arms reach every tap through 1.80 to 1.86 kohm
  (run r24)
- flat timing over both levels, setup +11.6 ps at SS and hold +1.9 ps at
  FF (-10.4 and -0.9 ps in r22, both on block inputs into the partitions,
  now +37.5 and +9.3 ps): the timing views' input arcs take the
  constraints' derates, which ``write_timing_model`` leaves out, so that the
  top repairs the partition inputs on the same figures as flat timing
  (run r24)
- the partition's IR drop in the project's own check, 0.59% and 0.55%
  against 0.75% in r22 (0.84% and 0.90% in r19), from the grid ECO on the routed
  partition: twelve VSS via stacks that pdngen had left out on the rail at
  the north memory row's halo line, and the two log memories' clock buffers
  moved 1.7 um to the next stacks (run r21)
- the floorplan check's scan-chain items, now read from the stitched
  database (run r21)
- the partition's hold at its spine inputs, +3.5 ps at FF (r22), from the
  touch-up's choice of buffers that balance setup at SS and hold at FF
  (run r19)
- the top's IR drop, 1.95% and 1.42% in ``signoff`` against 2.25% (M8 and M9
  at a 4.64 um pitch, run r17), and the drop of both levels together in the
  project's own check, 2.56% and 2.24% against 3% (r22)
- the project's own checks, each seen to fail on a bad input: scan shift
  simulation, four-state reset run, flat timing, clock insertion and skew
  with the tap spread, hold-buffer area and SLVT share, utilization and
  channels, chain tracing, and IR drop per rail and for both levels together
- CI with its steps side by side, 13.5 minutes in a clean clone with an
  empty HOME (commit e456fd1), and 15.7 minutes for commit fa5d41d on seven
  cores beside a full ``make signoff``

Attempts
--------

Run r23's H-tree trials (``runs/r23_htree_spacing.rst``) are kept for the
record with a correction: their spacing rule never reached a routed net.

Attempts on the clock skew before run r22, kept for the record: leaf
clustering (r09), leaves cut at 24 um with their drivers at the centre of
their registers (r10), leaves cut at the memory columns (r16), a static
study of a post-route resize ECO (r21: 114.9 ps in the partition, setup
-14.1 ps) and the tree's delay-buffer bypass judged on global-route
parasitics (r21: 112.5 ps at global route, 135.5 ps routed). Run r22 found
the cause in 52 clock nets of r21's partition tree with pins deep in two or
three channels between the memory columns (``runs/r22_channel_clock.rst``).

Attempts on the partition's IR drop fed from the top and the top's slew on
``test_mode`` after run r28: M5 straps at half the pitch (run r29, the drop
met at 0.43%, setup -29.8 ps at global route and a scan-enable pin without
access in both ECO stages, stopped), then one strap pair at each memory
keep-out edge whose rows end more than half a pitch from a strap, with
``test_mode`` buffered at placement (runs r30 and r31: 0.68% and 0.55%, the
top's slew met). Run r30's partition ended its touch-up at -0.9 ps of hold
on the ``rst_n`` register, which run r31's touch-up, inserting one buffer
where the swaps leave an input register short, closed at +1.8 ps.

Attempts on the walks of split logs (run r33): 8-, 16- and 32-word groups,
with and without the faster read of other banks' words, judged on the
partition bench and on synthesis, and 4-word groups, which met every probe
order but took 445 um2 of cells. The 16-word groups with the faster read
were built, and the outline widened to 137.808 um to hold them within the
utilization target (run r34). On run r34's partition the window stage's
move of the ``rst_n`` and ``wk_start`` registers to a leaf nearer the
mean found none within 20 um (run r35, taken back).
