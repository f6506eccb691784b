Top grid pitch, flat hold margin and the partition's spine inputs
=================================================================

Run r17 tried three fixes on the databases of run r16, each on a trial
build of its own, before the release run. Excerpts are in
``r17/trials.txt``.

Top IR drop
-----------

``signoff`` read 2.30% on VDD and 2.26% on VSS at the top in r16, against
2.25%. The worst node of each rail was a partition's centre line, where the
drop analysis draws the partition's current at the M5 nodes. A partition's
M5 straps are 0.12 um wide, so each M5-to-M8 via stack over them is one
column of cuts, and those stacks carry the whole partition current into the
line. We ran OpenROAD's drop analysis on each trial's power grid database
with the sources, layer resistances and instance powers of the r16 sign-off
run. The unplaced standard cells carry no current there, yet the r16 grid
read exactly the r16 figures, since the partitions dominate.

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps
     - VDD
     - VSS
   * - 1.6 um at 9.28 um (r16)
     - 2.30%
     - 2.26%
   * - 2.0 um at 9.28 um, pairs kept on the centre lines
     - 2.29%
     - 2.38%
   * - 1.6 um at 4.64 um
     - 1.96%
     - 1.44%

Wider straps changed nothing, which fits a drop in the via stacks rather
than along M8 and M9. Half the pitch doubles the stacks and keeps a pair on
each centre line, and it was adopted (``PDN_TOP_PITCH`` 4.64 um). M8 and M9
carry only power at the top, which routes signals on M2 to M7. The grid
check, DRC and the drop itself are judged by ``signoff`` in the release
run; the trial judged none of them.

Flat hold
---------

Flat timing read hold -6.0 ps at FF on the partitions' paths into the spine
registers in r16, where the top, timed on the partitions' views, read
+0.8 ps. The top's ECO hold margin goes from 4 to 12 ps, so that its repair
covers the 6.8 ps that flat timing reads worse. The release run judges it.

Partition spine inputs
----------------------

In r16 the partition missed hold by 3.9 ps at FF on five spine inputs
(``pg_credit`` into ``credit``, ``wk_start`` into ``start`` and their
neighbours). The same path had 6.8 ps of setup slack at SS, so the two
together leave a window of 2.9 ps. Any delay cell that adds 4 ps at FF adds
about 10 ps at SS, which is why the touch-up's hold repair stopped with
RSZ-0064. The cause is in the clock. ``credit`` hangs on a leaf whose input
wire from ``clkbuf_2_2_0_clk_regs`` is long, so its arrival is 24 ps after
the mean at FF, while at SS it is within a few ps of it: wire delay does not
grow at SS as cell delay does.

``port_registers.tcl`` now judges a port register's distance from the mean
at both corners. A trial touch-up on r16's database with a tolerance of
12 ps moved 154 of 3,431 port registers, found no closer leaf within 20 um
for ``credit`` or ``start``, and ended at hold -4.0 ps and setup +0.4 ps. It
was not adopted for the partition; the dual-corner judgement stays for the
top, whose touch-up moves port registers more than 30 ps from the mean.

A fix needs a clock branch for the spine-port registers whose delay is made
of cells, not of a long wire, built in the tree stage. It was not written in
this run, so the miss stays in ``signoff/pending``.
