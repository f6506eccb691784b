Release run of release 1.2
==========================

Run r26 is the release run of release 1.2, the first signed-off release:
one ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of
commit eb497d9, with the locked limits beside it so that ``lock`` was
judged. It built both levels from synthesis to GDS and the hand-off views,
ran ``signoff run --release`` on the partition and then on the top, and
then every own check. It took 6,854 s on eight threads, while CI and
mutant draws ran on the other cores for its first hour, and ended with exit
0. Excerpts: ``r26/make_signoff_release.txt`` (check lines, verdicts, own
checks), ``r26/mutant_draws.txt`` and ``r26/drc_seeds.txt``.

Verdicts
--------

- Partition: **SIGNOFF PASS** with the release bars, 29 passed, ``lock``
  among them (2 of 2 items). Setup +5.4 ps, hold +2.0 ps at
  FF, mutants 28 of 30 and 18 of 20 by the block bench alone, which is what
  a release counts.
- Top: **SIGNOFF PASS** with the release bars, 30 passed, ``lock`` and
  ``levels`` among them. Setup +31.7 ps, hold +5.0 ps at FF, mutants 26 of
  30 and 19 of 20.
- The record check matched every figure of ``runs/signoff.csv`` (17 and 18
  figures), so the file was not renewed.
- Own checks: all passed, with run r24's figures. Clock skew 78.3 ps at SS
  and 69.0 ps at FF, insertion 387.5 ps, tap spread 5.0 and 2.0 ps, flat
  setup +11.6 ps at SS and hold +1.9 ps at FF, hold buffers 3.56%, 5.58%
  and 3.71%, IR drop of both levels together 2.56% and 2.24% (2.85% and
  2.49% of the slow corner's 0.63 V), 23 of 23 chains shifted.

The routed netlists, DEFs and timing views of both levels are byte for byte
those of runs r24 and r25. The GDS and SPEF files differ only in their date
records, and the top's picture is byte for byte ``p24_cluster_gds.png``.

Mutant draws
------------

Three further draws per level (``--seed 11``, ``12`` and ``13``) ran on the
frozen RTL with the bench of commit b8880d2, then again with the new tests.
Their survivors and reasons are in ``doc/mutants.rst``. Caught of 30, and
of 20 in control logic:

=====  =========  ===============  ===============
Seed   Level      Before           After
=====  =========  ===============  ===============
11     partition  27, 18           29, 19
11     top        24, 18 (fails)   24, 19 (fails)
12     partition  25, 19 (fails)   26, 19
12     top        25, 18 (fails)   28, 19
13     partition  24, 19 (fails)   26, 19
13     top        24, 18 (fails)   28, 18
=====  =========  ===============  ===============

The new tests catch 15 of the survivors: walks across a flip (``walkclose``, in
the ``walkskip`` run), the probe and event slot share (``slotshare``),
every Bloom bit lane (``filterlanes``), the filters after a core reset
(``resetfilter``), logs of exactly 512 and 513 entries (``logedge``), a
flood of new pages against a held walk (``pageflood``), an ingress burst
(``ingressburst``), full sets under overflow walks (``fullsetscan``,
``countscan``) and one stream's page rate (``pagerate``). ``signoff``
allows twelve bench runs, so the new tests run after an existing test in
the same run, each after a core reset (``+then=``). The twelve runs took
about 27 s together on a loaded machine.

The top's draw of seed 11 stays at 24 of 30, below the bar of 26. Its six
survivors in all logic are equivalent at the ports (four), show only with the
scan test pins raised (one), or change only which of four slots a waiting
probe wins, which the specification leaves free (one). In the release's
default draw, partition mutant 95 is caught only by the partition's own
bench, which a release does not count; no block-bench test can reach it.

DRC beyond the first draw
-------------------------

``signoff run --only drc --seed N`` ran on run r25's databases, whose GDS
equal this run's but for their dates: seeds 101 to 104 at the partition and
101 and 102 at the top.

=========  ====  ==========  ==============  ===============
Level      Seed  Windows     Judged markers  Stock markers
=========  ====  ==========  ==============  ===============
partition  101   36 of 154   0               13,852 in 12 rules
partition  102   36 of 154   0               13,901 in 12 rules
partition  103   36 of 154   0               13,330 in 12 rules
partition  104   36 of 154   0               14,562 in 13 rules
top        101   159 of 792  0               53,735 in 18 rules
top        102   159 of 792  0               51,053 in 18 rules
=========  ====  ==========  ==============  ===============

No marker was judged, so none needed a fix. Every marker lies in a rule
that the kit's stock blocks break too, which ``signoff`` lists and does not
judge: the cells' own layout, their abutment and the vias onto their pins
(LIG, M1, V0 and V1 rules), wire spacing rules that the technology LEF does
not give the router (M4 and M5 spacing, M8 and M9 spacing at the top), and
the supply grid's via arrays under wide straps (the AUX enclosure rules of
V2 to V7). The counts by rule are in ``r26/drc_seeds.txt``. Judged by the
windows' extents, the five draws at the partition (the release's and four
seeds) covered at least 87 different windows of 154, and the three at the
top at least 260 of 792.

Not run
-------

- The top's ``frozen``, ``antenna``, ``rebuilt`` and ``faults`` checks
  are not applicable, as before.
- CI ran on commit 8af4dfd, whose bench, flow and checks are those of the
  release commit (14.7 minutes in a clean clone with an empty HOME, beside
  this run).
