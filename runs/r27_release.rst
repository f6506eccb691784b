Release run of release 1.3
==========================

Run r27 lays out release 1.3, whose RTL repairs two faults of release 1.2:
walk probes of different banks did not overlap (the walker read the log one
word at a time and waited until both entries had gone to their banks), and
the query port took a request at the edge at which a core reset clears the
query logic. Both levels were built in a fresh clone of commit b2ea7b0
with the locked limits beside it, so that ``lock`` was judged, on eight
threads. Excerpts: ``r27/partition_eco.txt`` (the partition's ECO stages),
``r27/partition_slack.txt``, ``r27/signoff.txt`` (the verdicts),
``r27/own_checks.txt`` and ``r27/ci_times.txt``. The picture
``p27_cluster_gds.png`` is the hand-off's.

How it ran
----------

- The first ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` was stopped
  in the partition's first ECO stage: the synthesized cell count had moved
  by 9%, so the ``record`` check would fail against ``runs/signoff.csv``.
  It was started again in the same build, where every finished stage was
  current (the stages compare their inputs' contents).
- The partition then read -3.6 ps of setup at SS in ``signoff``
  (``pg_credit`` into ``credit``, and ``ep_parity`` and ``ep_flip`` at
  -1.9 and -1.6 ps), with 4.6 to 9.2 ps of hold left on the same inputs.
  The touch-up stage had balanced them at +2.1 ps on the estimated wires of
  the nets that it changed, and routing those nets moved the balance. A new
  stage (``flow/scripts/window_eco.tcl``, commit f3ace31) gives the buffers
  before such endpoints the masters that balance setup and hold best on the
  routed database's extracted parasitics: four buffers changed master and
  seven nets were routed again. ``signoff`` then read setup +0.8 ps and hold
  +1.7 ps.
- The clone was brought to commit f3ace31, and ``make signoff`` ran a third
  time in the same build. The partition's stages up to the touch-up were
  current; the new stage, the final stage, its views and the whole top ran.
  ``signoff`` refuses ``--release`` together with ``--record``, so the
  make's two ``signoff`` runs stopped with SIGNOFF ERROR, and its own checks
  ran. It took 4,943 s and ended with exit 2 for those two runs.
- ``signoff run --record`` then renewed each level's figures in
  ``runs/signoff.csv`` (commits 939830a and 939928f), and ``signoff run
  --release`` ran on each level on the same databases, the top after the
  partition, with the partition's report where the top's ``levels`` check
  reads it. These two runs give the verdicts.

Verdicts
--------

- Partition: **SIGNOFF PASS** with the release bars, 29 passed, ``lock``
  among them. Setup +0.8 ps at SS, hold +1.7 ps at FF, port skew 30.9 ps,
  IR drop 0.32%, mutants 28 of 30 and 17 of 20 by the block bench alone.
- Top: **SIGNOFF PASS** with the release bars, 30 passed, ``lock`` and
  ``levels`` among them. Setup +1.5 ps at SS, hold +11.5 ps at FF, port skew
  30.7 ps, IR drop 1.96%, mutants 26 of 30 and 18 of 20.
- Own checks: every one passed, with the partition's utilization pending.

================================  ===============  ===============
Figure                            Run r26          Run r27
================================  ===============  ===============
Partition cells, synthesis        23,290           25,364
Partition cell area               4,527.9 um2      4,873.4 um2
Partition utilization, placed     51.9%            55.7% (pending)
Partition setup / hold            +5.4 / +2.0 ps   +0.8 / +1.7 ps
Top setup / hold                  +31.7 / +5.0 ps  +1.5 / +11.5 ps
Flat setup / hold                 +11.6 / +1.9 ps  +1.5 / +3.7 ps
Clock skew, SS / FF               78.3 / 69.0 ps   82.6 / 57.0 ps
Insertion, SS / FF                387.5 / 267.7    406.7 / 269.0
Tap spread, SS / FF               5.0 / 2.0 ps     5.1 / 2.2 ps
Hold buffers, partition / top     3.56% / 5.58%    3.58% / 7.28%
IR own check, both levels         2.56% / 2.24%    2.56% / 2.24%
================================  ===============  ===============

The top's setup margin fell from +31.7 to +1.5 ps: its first ECO stage
put 625 hold buffers in, after which the Bloom memories' write data and
masks read -40.5 ps, and the touch-up's resizing left them at +1.5 ps.
Against the slow corner's 0.63 V the top's own IR figure is 2.26% of VDD,
over its 2.25% share of 0.7 V, which the own check judges.

Function
--------

The bench's new tests fail on release 1.2's RTL and pass here.
``walkorder`` logs 48 lines in each bank of slice 0 and walks them with
every event port busy: the clean requests span 379 cycles bank after bank,
386 in random order and 379 interleaved (1,505, 703 and 379 before),
against 8 x 47 + 64 = 440, and a full parity-1 log of 128 lines a bank
spans 1,019 against 1,080. ``queryreset`` takes the last query at edge 1 of
each of 16 core resets (edge 2 before), and the first lost response is
owed at edge 3.

Not run
-------

- The top's ``frozen``, ``antenna``, ``rebuilt`` and ``faults`` checks,
  and the partition's ``levels``, are not applicable.
- No further mutant or DRC draw (``--seed``) ran on this release.
- CI ran on commit b2ea7b0 (18.7 minutes in a clean clone with an empty
  HOME, beside this run's flow). The later commits change the flow after
  routing, documents and ``runs/signoff.csv``, none of which CI reads,
  and the pending rows' text.
