Cross-corner hold, hold into the partitions, and the memories' grid halo
=========================================================================

Run r19 closed the partition's spine inputs and flat hold, and run r20
tried a fix of the partition's own-check IR drop that was not adopted. Both
started from run r18's databases. Excerpts: ``r19/trials.txt`` (trials on
r18's databases), ``r19/flow.txt``, ``r19/signoff_dlt_tracker_first.txt``
and ``r19/signoff_dlt_cluster_first.txt`` (the runs inside ``make
signoff``), ``r19/signoff_dlt_tracker.txt`` and
``r19/signoff_dlt_cluster.txt`` (the runs with ``--record``),
``r19/own_checks.txt``, ``r19/port_slack.txt``, ``r19/htree_taps.txt``,
``r20/partition_flow.txt``, and the picture ``p19_cluster_gds.png`` from the
hand-off.

Run r19 is the clone of run r18, brought to commit 918bcf8, where ``make
handoff`` and then ``make signoff`` ran on eight threads. The partition's
stages up to the extraction after routing were current from r18; its ECO
stages and every top stage from placement on ran again.

Partition spine inputs
----------------------

Five spine inputs (``pg_credit`` into ``credit``, ``wk_start`` into
``start``, ``ep_flip``, ``ep_parity`` and ``rst_n`` into their first
registers) missed hold by up to 3.9 ps at FF in r16 to r18. Their port
budget counts from the register nearest the mean clock arrival, read early
for hold at FF and late for setup at SS. In r18's sign-off reports ``credit``
was clocked 40 ps before that reference at SS (199.5 against 239.7 ps) and
24 ps after it at FF (148.9 against 125.0 ps). Its clock comes down the
ungated branch: three lightly loaded LVT BUFx16f delay buffers and the
branch buffer, whose delay grows by a factor of about 1.4 from FF to SS,
and then a 55 um wire from ``clkbuf_2_2_0_clk_regs`` to its leaf, which
takes about 40 ps at both corners. The gated ingress entries that make up
the mean grow by about 1.9. The hold repair's RVT buffers grow by about
2.5, so any buffer that mended hold at FF broke setup at SS (RSZ-0064).

Three fixes were tried on r18's databases (``r19/trials.txt``):

- A repeater on each feeding net that reaches a port register's leaf more
  than 40 um away, halfway to the far loads, in the touch-up. It made both
  corners worse: the repeater's own delay came on top of the wire that was
  left, ``u_ctrl.reset_stage`` was clocked 153.0 ps at FF (148.9 before),
  and the west repeaters delayed the launch of the ingress queue's read
  pointers, so the touch-up ended at setup -23.7 ps and hold -20.0 ps. Not
  adopted; the script was removed.
- The ungated branch's four root buffers in RVT, which grow more from FF
  to SS. Timed statically, it shifted the whole branch: setup fell to
  -19.5 and -24.2 ps, and hold got worse (-5.0 and -12.1 ps). Not adopted.
- The buffers before each endpoint that still misses hold take, one at a
  time, the master from a short list that leaves the larger of the setup
  slack at SS and the hold slack at FF. Large LVT buffers grow least from
  FF to SS: on ``pg_credit``, two BUFx12_L in place of the two BUFx2_R hold
  buffers gave setup +6.45 ps and hold +0.14 ps. Timed statically, all five
  endpoints came to +2.6 to +3.5 ps at both corners.

The third is adopted as the touch-up's last step (``hold_swap.tcl``,
``ECO_HOLD_SWAP_CELLS``): it changed 13 buffers, the touch-up routed 44
nets, and it ended at setup +0.5 ps and hold +3.0 ps with no marker. The
port-slack report gives the spine inputs +1.1 ps of setup at SS and +3.0 ps
of hold at FF. The clock stays as it was, and the fix is a narrow one: run
r20, below, shows that another placement can leave these registers no room
at all.

Hold into the partitions
------------------------

In r18, flat timing read block inputs into the partitions 18.7 ps worse
than the top on the partitions' views. The worst flat path, from
``slc1_ev_data[185]``, stood at -0.6 ps flat and +18.1 ps on the views. The
worst pin on the views stood at +17.9 ps (``u_trk1/ev_data[113]``), with 48
pins under 20 ps and 122 under 22 ps. Flat timing derates the partitions' own clock
trees early and late, and takes the port budget's reference from another
partition's tree. The top's hold repair now runs with a hold uncertainty of
20 ps at the partitions' clock pins in place of the constraints' 10 ps
(``partition_hold.tcl``, ``ECO_PARTITION_HOLD_UNCERTAINTY``), so that these
paths get 10 ps more than the top's 12 ps margin. A static check showed the
uncertainty acting on those pins only: ``u_trk1/ev_data[185]`` went from
18.14 to 8.14 ps, and the worst hold elsewhere stayed at 5.33 ps. Sign-off
never sees it.

In r19 the top's ECO started from -8.8 ps at the partitions' inputs under
the raised uncertainty, and the touch-up left +12.7 ps under it. Flat hold
is now met: +3.3 ps on block inputs into the partitions, +3.0 ps on the
partitions' paths into the spine registers (was +7.5), and +2.2 ps over the
whole block.

The top's ECO routing met DRT-1231 on ``u_merge.entry[561]``'s SE pin. Its
fallback moved the cell and routed every net again (1,075 s, two
attempts), which left 543 marker nets; the touch-up routed them again, and
the top ended with no marker.

Memories' grid halo (run r20, not adopted)
------------------------------------------

The partition's own IR check read VSS 0.90% against 0.75% on one M1 rail.
That rail runs at y = 57.24 um along the foot of bank 0's state memory,
whose halo starts at 58.32 um. With the memories' grid halo equal to the
row keep-out (1.08 um), the rail lay on the line where the halo ends, and
pdngen gave it a via stack only at x = 50.23 um. The 17 um of rail under
the memory, with clock delay buffers on it (the worst was
``delaybuf_10_clk``), were fed from that one end. With a halo of 0.54 um,
the pdn stage gave the rail a stack at each of its five straps.

Run r20 built the partition with it (commit d539f6e) in a clone of its own,
beside r19's top. The flow was stopped after the partition's views.

- Global route: no overflow.
- ECO: setup -31.2 ps before and +2.8 ps after, against -6.2 and +0.6 ps
  in r18.
- Spine inputs: the new placement and tree left them from -8.4 to -11.4 ps
  of hold before the touch-up, and the cross-corner step found no master
  that met both corners (``ep_flip`` into ``flip``: setup -0.72 ps, hold
  -0.66 ps at best).
- The touch-up ended at setup -5.5 ps and hold +0.3 ps.
- Own IR check, with the partition fed at r19's top via stacks: VSS 0.70%
  (0.90% before), VDD 0.84% (unchanged). The VDD worst lies beside the log
  memory's east edge at ``clkbuf_memory_9``; by the strap pitch, the first
  VDD strap east of that edge stands 3.7 um from where the rail begins.

The same check on r19's final partition with ``clkbuf_memory_9`` moved
3 um east, next to the strap at 126.02 um, read VDD 0.65% (``r19/trials.txt``,
item 8). That move was made only for the analysis: the placement was not
legalised, and nothing was routed. The memory clock buffers' place beside
the memories' edges is the VDD cause.

The halo change was reverted (commit 5fc5efe), and the two IR rows stay
pending. The spine inputs' room between setup and hold depends on where the
ungated branch's leaves land, and any change before the tree can close it.
That weakness is listed in the README.

Clock skew
----------

r19's skew over every flop and memory clock pin is 137.1 ps at SS and
110.8 ps at FF (143.8 and 116.7 in r18). The tap spread is 6.9 ps at SS
(13.4 in r18), and insertion is 472.8 ps. It was not attempted again.

The arrivals at r18's partition alone (``r19/trials.txt``, item 7) show
what a skew ECO would need. At SS the late arrivals spread from 198.5 to
333.9 ps. 5,700 flops lie between 210 and 250 ps, and a tail of 130 flops
over 300 ps sits on 18 cut leaves of the banks' gated branches, whose
wire-heavy stages take 35 to 70 ps each. To reach 100 ps at the block with
the taps' spread, the partition must stay within about 87 ps. That means
bringing the 170 flops later than 285.5 ps down to it, the latest by
48 ps, or delaying the 5,754 flops earlier than 246.9 ps. The
skew stays pending with the attempts of runs r09, r10 and r16.

Top
---

The top was placed and built again on the partitions' new views:

- setup +24.1 ps and hold +7.6 ps after the touch-up, against +16.0 and
  +5.3 ps in r18;
- hold buffers 6.64% of the top's cell area (7.11% in r18);
- the tap spread fell from 13.4 to 6.9 ps.

Why the top's setup and tap spread moved between r16, r18 and r19 was not
traced.

Sign-off
--------

Inside ``make signoff`` (``*_first.txt``):

- The partition's run failed only on its pending hold row, whose endpoints
  now pass.
- The top was SIGNOFF OPEN, 28 passed, with levels open, because the
  partition's run had failed.

The pending rows of both were then updated (commit 45f7d21), and ``signoff
run --record`` ran on both levels on the same databases. It renewed both
levels' rows of ``runs/signoff.csv``, and its verdicts are the run's:

- Partition: **SIGNOFF PASS**, 27 checks passed.

  - setup +0.6 ps at SS; hold +3.0 ps at FF and +28.5 ps at SS;
  - port skew 28.5 ps;
  - IR drop 0.50% and 0.55%;
  - no routing marker, and DRC and LVS pass;
  - mutants 28 of 30, and 19 of 20 in control.

- Top: **SIGNOFF PASS**, 28 checks passed, levels among them.

  - setup +24.1 ps at SS; hold +7.6 ps at FF and +32.9 ps at SS;
  - IR drop 1.95% and 1.42%;
  - cell area 1,442.4 um2;
  - no routing marker, and DRC and LVS pass;
  - mutants 26 of 30, and 19 of 20 in control.

A ``make signoff`` from a clean checkout of commit 12752b8, whose flow
inputs are those of 918bcf8, then rebuilt both levels from synthesis. It
gave the same flow figures and SIGNOFF PASS at both levels, with the record
compared: partition 28 passed, top 29 passed
(``r19/signoff_clean_checkout.txt``).

Lock was N/A in the clone, which has no locked limits beside it, and
``signoff lock`` in the working repository passed. ``signoff run
--release`` was not run, since items are pending.

Own checks:

- Pass: flat timing (hold +2.2 ps at FF, setup +3.0 ps at SS), area, hold
  buffers (partition 4.95%, top 6.64%, block 5.08%), SLVT share (0%),
  chains, utilization, four-state reset, scan shift at both levels, and IR
  drop at the top (1.98% and 1.69%).
- Fail: clock skew (137.1 ps at SS).
- Pending: the partition's own-check IR drop (0.84% and 0.90%).
