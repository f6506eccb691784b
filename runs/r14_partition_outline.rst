Partition at the 53% outline: ingress strip sized for the queues
================================================================

Runs r11, r13, r14 and r15 took the partition at the outline of the
die-area goal (137.376 x 101.52 um, 13,946 um2) through the clock tree to
global route, each on its own settings file (``rNN/dlt_tracker.mk``). r11 was
also routed. r14 is adopted. Excerpts: ``rNN/global_route.txt``,
``r11/column_crossings.txt``, ``r14/column_crossings.txt``,
``r14/clock_arrivals.txt``; pictures ``p11``, ``p13``, ``p14`` and
``p15_tracker_grt.png`` (``tools/layout/congestion_map.py``: cells by unit,
each bank's ingress queue in its own hue and its pipeline darker, spine units
dark grey, overflow red).

Cause
-----

In r05 the same arrangement at this outline overflowed by 6,865, 85% of it
on gcell edges over the memories. ``tools/layout/column_crossings.py`` on
r10's database showed why: 465 nets crossed the first memory column, 151 of
them clock nets of the ingress entries, because two of the four ingress
queues did not fit the 14 um strip and stood on both sides of that column.
The queues hold 3,416 of the 6,716 flops, about 1,500 um2 with their read
multiplexers and gates, which needs about 27 um of strip at this height.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Ingress strip
     - Band between the rows
     - Overflow
     - Setup / hold at global route (ps)
     - Nets across the columns
   * - r11
     - 24 um
     - soft blockage under the columns
     - 0 after 9 extra passes
     - -33.5 / -51.4, 34 slew misses
     - 489, 407, 188
   * - r13
     - 24 um
     - open
     - 512 after 20 extra passes, at x = 20 to 40 um
     - stopped in the repair
     - not counted
   * - r14
     - 28 um
     - open
     - 0 after 7 extra passes
     - -4.8 / -43.2, none
     - 201, 267, 51
   * - r15
     - 28 um
     - blocked but for four rows along each edge
     - 0 after 6 extra passes
     - -1.5 / -61.6, none
     - not counted

In r11 and r13 bank 3's queue still spilled into the first bank channel
(purple cells east of the first column in ``p11`` and ``p13``). With 28 um
no queue leaves the strip (``p14``, ``p15``). In r14 the placer fills the
band mostly with the page queue and the walker, and the crossings fall to
about what the buses need. r14 and r15 also had the clock tree stage's new
cut of leaves whose registers stand on both sides of a memory column
(``clock_leaves.tcl``): in r11 one such leaf of 20 um across a count memory
took an 86 um global route and clocked bank 3's ``entry[556]`` 95 ps after
the mean. r11 and r13 ran before that change.

r11 was blocked under the columns, which the first floorplan review showed
to leave 729 um2 of rows that counted towards the utilization but took no
cells, and a channel without cells 14.16 um tall against the 12 um that the
specification allows. r13 and r14 answer that with an open band; r15 keeps
12.0 um free. r15's hold at global route was 18 ps worse than r14's, so r14
is adopted: ``flow/dlt_tracker/config.mk`` now carries its settings.

Routing of r11
--------------

r11 was routed in 30 minutes at eight threads: the detailed router ended with
no marker. Its ECO stage is recorded with the ECO routing change.

Clock
-----

``make clock-arrivals-dlt_tracker`` on the global-route parasitics of r14
(``r14/clock_arrivals.txt``): 6,726 clock pins, mean 245.3 ps, spread
137.2 ps, 90% of the pins within 216.6 to 282.1 ps. The tree stage had
measured 75.0 ps of spread on placement estimates. The late pins are bank
3's merge registers behind their clock gate, whose branch nets take about
twice their estimated wire on the global routes (``clknet_0`` of that
branch: 81 um of half-perimeter, about 157 um of guides over M2 to M5). The
clock skew target is not met by the floorplan change alone.

Not run: detailed routing of r13 to r15, sign-off of any of them.
