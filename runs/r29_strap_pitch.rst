Run r29: partition M5 straps at 2.7 um, test_mode buffered (stopped)
=====================================================================

Run r29 is the first attempt at the two misses of run r28: the own IR check
on the partition (0.83% against 0.75%) and the top's slew on ``test_mode``
(351 ps against 320 ps). Commit b9542ac halves the partition's M5 strap
pitch to 2.7 um and releases ``test_mode`` for repair at placement. The run
used a clone of that commit with a copy of run r28's build folder, so that
synthesis and the floorplan were reused, on eight threads. It was stopped in
the partition's touch-up stage, because the session's time ran out before
the top could be laid out. Excerpts: ``r29/partition.txt`` and
``r29/ci_times.txt``.

What it showed
--------------

- IR: the own check on the partition after its first ECO stage, fed at run
  r28's top stacks (which land on every other strap of the new grid), reads
  0.43% (VDD) and 0.41% (VSS) against 0.75%. The page queue's clock buffers
  beside the east log memory, worst in r28 at 0.83%, read 0.43%.

  ::

    PASS  dlt_tracker:VDD:drop  3.03 mV, 0.43% of 0.7 V, fed as u_trk1 (limit 0.75%; 0.48% of 0.63 V)
    PASS  dlt_tracker:VSS:drop  2.87 mV, 0.41% of 0.7 V, fed as u_trk0 (limit 0.75%; 0.46% of 0.63 V)

- Routing and timing: M5 use at global route rose from 9.0% to 10.1%, with
  no overflow. Setup at global route read -29.8 ps (r28: +2.9 ps), on the
  bank reset registers' long nets to ``ev_ready``. Before the first ECO
  stage setup read -15.7 ps and hold -5.0 ps (r28: +8.0 and -10.6), and
  after it +5.6 and -6.8 ps with 2 slew violations. In both ECO stages the
  router found no access point on a changed flop's scan-enable pin
  (``g_bank[0].u_ingress.entry[483]``, ``u_walker.g_entries[3].slots[5]``),
  so the stage routed every net again from its guides, 3,193 s in the
  first. Run r28's ECO stages had routed only the changed nets.

Not run: the rest of the partition's flow, the top's layout (so the
``test_mode`` buffering was not seen at the top), ``signoff`` and the other
own checks on this run. CI passed on commit 98db1da, which has both changes
(``r29/ci_times.txt``: 52.7% at placement).

The strap pitch fixes the drop. Whether the partition closes timing with it
in one more pass, and whether the denser straps cause the pin-access
failures, is what the next run must show.
