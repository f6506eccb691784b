Grid ECO on the routed partition
================================

Run r21 closed the partition's IR drop in the project's own check without
touching its placement. Both levels stay at SIGNOFF PASS. Excerpts:
``r21/touch_up_try.txt`` (the first try, in the touch-up), ``r21/flow.txt``,
``r21/signoff_dlt_tracker.txt`` and ``r21/signoff_dlt_cluster.txt`` (the
runs with ``--record``), ``r21/own_checks.txt``, ``r21/port_slack.txt``,
``r21/htree_taps.txt``, ``r21/skew_study.txt``, ``r21/floorplan_chains.txt``
and the picture ``p21_cluster_gds.png`` from the hand-off.

Run r21 is run r19's clean checkout brought to commit 1e8e1ff, where ``make
handoff`` ran on eight threads. The partition's stages up to the extraction
after routing were current; its ECO stages and every top stage ran again.
``signoff run --record`` then ran on both levels, and the own checks after
it.

Cause
-----

The own check feeds the partition where the top's via stacks land on its M5
straps. In r19 it read VSS 0.90% and VDD 0.84% against 0.75%.

- VSS: pdngen gives each crossing of an M2 followpin with a strap of its net
  a stack (VIA23, an M3 pad, VIA34, VIA45), but left out all twelve on the
  VSS rail at y = 57.24 um, which lies on the line where the north memory
  row's grid halo ends. Between x = 50 and 72 um that rail had one stack.
  No other crossing of either net outside a memory lacked one (2,854 of
  VSS and 2,840 of VDD present).
- VDD: ``clkbuf_memory_9`` and ``clkbuf_memory_8`` stand beside the log
  memories' clock pins, where the rails begin at the memory's east edge.
  The nearest stacks were 3.17 um away on both rails.

Run r20 had given the rail its stacks with a grid halo of 0.54 um in the
grid stage. That moved the placement, and the partition did not close.

Fix
---

``grid_eco.tcl`` works on the routed database in the first ECO stage:

- Each crossing without a stack, outside a memory, gets a copy of the net's
  own stack (four shapes, copied from an existing crossing).
- The nets whose global routes on M2 to M5 come within 0.1 um of a new
  stack are routed again with the stage's other touched nets (129 nets).
- A memory clock buffer whose rails have no stack within ``ECO_GRID_REACH``
  (2.7 um, half the strap pitch) moves to the nearest free place, up to
  8 um along its row or four rows across, with a stack within 1.5 um on
  both rails and a free site on each side. Both buffers moved 1.7 um east
  in their own rows.

Statically on r19's final partition (unlegalised) the own check read VDD
0.61% and VSS 0.55%.

The first try ran the ECO in the touch-up (commit 45977cb). The 129 nets
routed again round the new stacks had no repair after them, and the
partition ended at setup -2.5 ps (``g_bank[3].u_bank.issue_set[1]``) and
hold +0.1 ps, which ``signoff --only slack`` confirmed. Its IR figures were
already those above. The ECO was moved to the first ECO stage
(commit 1e8e1ff), so that the touch-up repairs what that routing moved.

Results
-------

============================================  ===========  ===========
Figure                                        r19          r21
============================================  ===========  ===========
Partition own IR drop, VDD / VSS              0.84 / 0.90%  0.61 / 0.55%
Partition ``signoff`` IR drop, VDD / VSS      0.50 / 0.55%  0.38 / 0.36%
Partition first ECO after, setup / hold (ps)  +0.6 / -15.2  -16.8 / -15.4
Partition touch-up after, setup / hold (ps)   +0.5 / +3.0   +1.5 / +2.8
Partition spine inputs, setup SS / hold FF    +1.1 / +3.0   +1.5 / +2.8
Top touch-up after, setup / hold (ps)         +24.1 / +7.6  +1.3 / +5.7
Flat timing, setup SS / hold FF (ps)          +3.0 / +2.2   +1.3 / +0.4
Clock skew, SS / FF (ps)                      137.1 / 110.8  145.5 / 111.4
Tap spread, SS (ps)                           6.9          9.6
Block IR drop together, VDD / VSS             2.82 / 2.59%  2.58 / 2.24%
Hold buffers, partition / top / block         4.95 / 6.64 / 5.08%  5.00 / 7.25 / 5.17%
============================================  ===========  ===========

``signoff``:

- Partition: **SIGNOFF PASS**, 27 checks passed: setup +1.5 ps, hold
  +2.8 ps, port skew 28.6 ps, IR drop 0.38% and 0.36%, mutants 28 of 30
  and 19 of 20.
- Top: **SIGNOFF PASS**, 28 checks passed, levels among them: setup
  +1.3 ps, hold +5.7 ps, port skew 41.0 ps against 45.5 ps
  (``lookup_page[33]``), IR drop 1.95% and 1.42%, mutants 26 of 30 and
  19 of 20.

Own checks: every one passes but the clock skew. ``check-ir`` passes at
both levels with no pending row, and ``check-floorplan`` now reads the
chains from the stitched database (below).

Top setup
---------

The top's setup fell from +24.1 to +1.3 ps. In r19 its first ECO met
DRT-1231 on ``u_merge.entry[561]``'s SE pin, and the fallback routed every
net again from its guides; setup went from -0.0 ps before that ECO to
+25.2 ps after it. In r21 the ECO routed only its 948 touched nets, with no
DRT-1231, and setup went from +20.7 to +1.3 ps. This points at r19's full
reroute as the source of its margin, but it was not traced further.

Sign-off's worst setup paths at SS (``timing/func/SS/setup.rpt``) run from
the Bloom filter's clear copy register ``u_bloom.clear_copy[1][0]`` to the
write data of the Bloom memory ``u_bloom.u_ram_p1_h0`` (+1.3 ps, five of
the ten worst). After two hold buffers (94 ps together) the net is driven
through a chain of six BUFx6f repeaters in series, each with 11 loads and
113 ps, which repair built. By estimate, a tree of two levels would take
about half. The APB read data paths come next at +284 ps.

Flat hold
---------

Flat hold is +0.4 ps at FF, on block input ``qry_req_page[11]`` into
``lookup_page[11]``. These top port registers are clocked late: sign-off's
port skew puts ``lookup_page[33]`` 41.0 ps after the mean arrival, against
45.5 ps. The top alone reads hold +5.7 ps. This is listed as a weakness.

Clock skew
----------

The skew is 145.5 ps at SS (137.1 in r19), latest at the top's
``u_merge.entry[667]`` (470.4 ps). A static study on r19's routed
partition asked how far a post-route ECO that only changes masters could
take the partition's spread (``r21/skew_study.txt``). The best of a
greedy search over the 53 clock cells on the late paths took it from 135.4
to 114.9 ps at SS, against the 87 ps needed. The remaining delay is wire
RC of 20 to 37 ps a hop, and pulling in the late issue leaf of bank 3 left
setup at -14.1 ps. Not adopted. The row stays pending.

Floorplan check and scan chains
-------------------------------

The chains are stitched after the tree, so the placed database has none,
and ``check-floorplan`` had its chain items open in a pending row. It now
reads them from ``5_0_scan.odb`` (``--chains-odb``): 5 chains of at most
1,344 flops in the partition and 3 of at most 734 at the top. Named with a
missing file it exits 2, and with the placed database it leaves the chain
item open and exits 1 (``r21/floorplan_chains.txt``). The landing test's
floorplan step now builds both levels' trees and chains too.

Release bars
------------

``signoff run --release`` ran on the same databases after the CI run, each
level with its own ``--out``: **SIGNOFF PASS** for the partition (28
passed) and for the top (29 passed, levels and record among them),
``r21/signoff_release_dlt_tracker.txt`` and
``r21/signoff_release_dlt_cluster.txt``. The release bars judge only
``signoff``'s checks. The project's own clock-skew check fails as above.

Not run
-------

- Nothing else: a ``make signoff`` from a clean checkout of commit 451576e
  rebuilt both levels with the same figures (``r21/signoff_clean_checkout.txt``).
