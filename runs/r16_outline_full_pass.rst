Both levels at the 53% outline, with the ECO routing only what changed
=====================================================================

Run r16 built the partition at the adopted r14 floorplan (137.376 x
101.52 um) from its floorplan to GDS and views, on commits b8f7bc5 (the
floorplan) and 00020bb (the ECO routing), and then the top on those views,
on commit 206dd19 and the strap pitch after it (``flow/dlt_cluster/config.mk``,
9.28 um). ``signoff`` ran on the partition and then on the top, with
``--record`` (``signoff.csv``), and the project's own checks ran on both
final databases. Synthesis was not run again (the RTL and its netlist are
unchanged). Excerpts: ``r16/partition_flow.txt``, ``r16/top_flow.txt``,
``r16/signoff_dlt_tracker.txt``, ``r16/signoff_dlt_cluster.txt``,
``r16/own_checks.txt``, ``r16/check_floorplan.txt``, ``r16/ci_times.txt``.

Partition
---------

Global routing after the tree ended with no overflow after 8 extra passes,
setup +1.6 ps and hold -49.9 ps on its parasitics. Detailed routing took
27 minutes and left no marker.

The ECO stage now routes only the nets that its changes touch
(``eco_route.tcl``), from parasitics extracted in a session of their own
(``extract.tcl``). Times from the end of detailed routing, eight threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - r10 (every net routed again)
     - r16 (touched nets only)
   * - Extraction of the routed database
     - in the ECO session
     - 3 min
   * - ECO: repair and routing
     - 25 min (1,397 nets touched)
     - 14 min (877 nets; the route 726 s, no marker)
   * - Touch-up
     - 35 min (DRT-1231, then every net)
     - 10 min (32 nets; the route 490 s, no marker)

The flow's own figures went from setup -6.2 ps and hold -36.7 ps before the
ECO to setup +0.6 ps and hold -15.2 ps after it and -3.9 ps after the
touch-up, with no slew miss. The touch-up's hold repair stopped with
RSZ-0064 on the last five endpoints.

``signoff`` on the partition: SIGNOFF OPEN, 27 checks passed, slack open.
A first run with the pending rows of r10 failed on four of those rows,
which no longer had anything under them (setup, output setup, port skew,
routing and IR); they were removed and ``signoff`` ran again. Figures of the
second run:

* setup +0.6 ps at SS; hold -3.9 ps at FF on 5 of 14,066 endpoints, the
  spine inputs (``pg_credit`` into ``credit`` and ``wk_start`` into
  ``start``), whose registers are clocked 24 ps after the mean arrival that
  the port budgets count from,
* port skew 28.5 ps against 45.5 ps, clock slew 25.8 ps against 60 ps,
* no routing marker, DRC and LVS clean,
* IR drop 0.50% on VDD and 0.55% on VSS against 0.75%,
* die 13,946 um2 against the 14,000 um2 goal, mutants 86.7% (control 95%).

Top
---

The top's first pass used an M8 pitch of 9.36 um that put the pairs on the
partitions' centre lines as computed from the partition height (51.84 and
164.16 um). The north partitions sit 1.08 um lower (their centre line is at
163.08 um), and ``signoff --only ir`` on that pass read VDD 2.38% at
``u_trk2`` with its VDD strap 2.08 um away, VSS passing. The pitch became
9.28 um with an offset of 3.36 um, which puts a pair within 0.12 um of both
lines, and the top was run again from its floorplan on the same partition
views (``BLOCK_VIEWS=ready``). Figures below are from that second pass.

Its flow reported setup +39.8 ps and hold +0.8 ps after the touch-up, both
ECO routes of touched nets only (553 s and 462 s) and no marker.

``signoff`` on the top: SIGNOFF FAIL with 27 checks passed; IR failed and
levels is open (the partition's run is OPEN). Setup +39.8 ps, hold +0.8 ps,
port skew 56.8 ps within its limit, clocks, routing, DRC and LVS pass, die
75,676 um2 against the 76,000 um2 goal (1.62:1). Its IR drop is VDD 2.30%
at ``u_trk0`` and VSS 2.26% at ``u_trk3`` against 2.25% (3.69% on VSS in
r10), both where sign-off draws a partition's current. The IR miss had no
pending row during the run; it has one now.

Own checks
----------

* Floorplan (``tools/check_floorplan.py`` on both placed databases): every
  item passes; the partition at 51.9% of its rows, the top's channels at
  9.72 to 10.80 um. The partition's placed database that it read was placed
  again at four threads by a mistaken ``make check-floorplan THREADS=4``
  after the run, which also stopped that make's rerun of later stages; the
  final, routed databases, views and GDS of r16 were not touched.
* Utilization of the final partition: 52.8% of its placed cells, 59.8% with
  the clock tree and hold buffers.
* Clock (``make check-clock``, flat): insertion 475.3 ps at SS within
  595 ps; skew 138.8 ps at SS and 112.5 ps at FF against 100 ps (164.6 and
  123.8 in r10); tap spread 7.9 ps.
* Flat timing: setup +3.0 ps at SS, hold +4.8 ps at SS and -6.0 ps at FF on
  partition-to-spine paths (172 endpoints).
* Hold buffers 4.94% of the block's cell area (5.28% in r10); no SLVT cell.
* IR with assumed bumps: partition 1.02% and 1.05%, top 2.81% and 2.98%,
  the two levels together 3.83% and 4.04% against 3%.
* Scan shift through 5 of 5 partition chains and 23 of 23 top chains, and
  the four-state reset run, pass. Chains trace with no fork.

CI
--

``.ci/run`` in a clean clone of commit e1a145e, with an empty ``HOME``,
passed in 1,043 s (17.4 minutes) while the top's flow ran beside it on
eight threads; the two function runs, side by side, took 1,009 and 1,041 s
of it, and the placement, early runs and floorplan check finished within
them. The last CI before the change took 1,704 s.

Not done
--------

* The partition's hold at its spine inputs and the flat hold at FF miss by
  4 to 6 ps: the scripted insertion of delay cells on the endpoints that
  RSZ-0064 leaves has not been written.
* The clock skew target: the gated bank branches are still balanced on
  placement estimates.
* The IR targets at the top and for both levels together.
