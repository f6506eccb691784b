Integration of the dirty-line tracker cluster
=============================================

``dlt_cluster`` is a hard block placed once per four-slice cluster, next to
its slices. Slices 0 and 1 connect on the west edge, slice 0 in the north half
and slice 1 in the south half. Slices 2 and 3 connect on the east edge in the
same order. The clocks, the APB port and the query port are at the north
centre. The die is 350.352 x 224.64 um, and the floorplan is described in
:doc:`floorplan`. Port behaviour and registers are specified in
:doc:`interface`.

Connections
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Connect to
     - Notes
   * - ``clk``
     - cluster core clock, 1.1 GHz
     - The slices' port registers must see the same clock arrival as the
       block's port registers (see `Port timing`_).
   * - ``rst_n``
     - core reset
     - Active low, at least 40 ns, ``clk`` and ``pclk`` running
   * - ``pclk``
     - APB clock, 100 MHz
     - Asynchronous to ``clk``
   * - ``presetn``
     - APB reset
     - Active low, at least 40 ns, ``clk`` and ``pclk`` running
   * - ``slc<s>_ev_*``, ``slc<s>_cr_*``
     - slice ``s``
     - Four bank event ports and one clean-request port per slice
   * - ``qry_*``
     - checkpoint engine
     - One query a cycle, answer four cycles later
   * - ``apb_*``
     - APB3 interconnect
     - 12-bit address, wait states on registers in the core
   * - ``scan_en``, ``test_mode``
     - test controller
     - Low in functional use
   * - ``scan_in[22:0]``, ``scan_out[22:0]``
     - chip scan chains
     - See `Scan`_

Each slice port is registered inside the partition that faces it, with only
the top's port buffers between the pin and the register. The query and APB
ports are registered in the spine within one stage of their pins. The slice
edges carry 458 signal pins each.

Port timing
-----------

Port delays count from the mean clock arrival at the block's registers on
the port paths, not from the ``clk`` pin. The block's insertion delay is at
most 595 ps. In run r27 it spread from 277.6 to 406.7 ps at SS and from
182.3 to 269.0 ps at FF over every flop and memory clock pin
(``make check-clock``), for a skew of 82.6 ps at SS and 57.0 ps at FF
over the late arrivals. The slices' own clocks are matched to the block's,
so a slice register and the block register at the other end of a port net
see the same edge. The chip's clock tree must keep that match. The mean
arrival at each corner comes with the block's timing views.

=============  =======  ===========  ============  ==================================
Ports          Clock    Input (ps)   Output (ps)   Driver and load
=============  =======  ===========  ============  ==================================
``slc*``       clk      0 to 320     0 to 320      ``BUFx4_ASAP7_75t_R``, 4 fF
``qry_*``      clk      0 to 410     0 to 410      ``BUFx4_ASAP7_75t_R``, 8 fF
``apb_*``      pclk     0 to 5,000   0 to 5,000    ``BUFx4_ASAP7_75t_R``, 8 fF
=============  =======  ===========  ============  ==================================

An input may change from the mean arrival on and is stable by the larger
figure. An output is stable at the larger figure before the next edge and
holds until the mean arrival of that edge. The APB port is timed to ``pclk``,
and ``apb_pready`` stays low for a few ``pclk`` cycles while an access crosses
to the core and back.

Resets
------

Either reset may be asserted at any time, alone or together with the other,
and must stay low for at least 40 ns with both clocks running. The derivation
is in :doc:`spec`. Both resets are sampled by synchronizers, and the block
reacts only at clock edges. The cycle-by-cycle behaviour of the ports, and
what each reset alone clears, is in :doc:`interface`.

A core reset clears the record of dirty lines and returns the epoch to 0, so
the first checkpoint after it must be a full copy. Software waits until
``STATUS.INIT_BUSY`` is low before the first command.

After an APB reset alone, a command that was in flight may or may not have
run. Software reads ``EPOCH`` and ``STATUS`` before it repeats a command. A
``FLIP`` ran when ``EPOCH`` has moved on, and a ``CLEAR`` ran when
``CLEAR_BUSY`` or the closing parity's ``FILTER_CLEAR`` is set.

Scan
----

The test mode is scan shift, with ``clk`` and ``pclk`` both at 100 MHz.
``test_mode`` high bypasses the reset synchronizers, so ``rst_n`` and
``presetn`` then drive the resets directly. ``scan_en`` high selects shift.
A chain holds one clock domain and at most 1,500 flops. Every scan flop is
an ``SDFH`` cell, whose only output is ``QN``, so the shifted data inverts
at every flop. The scan simulation (``make scan-sim-dlt_cluster``) shifts
patterns through every chain with that inversion. The lengths below come from the chain
check on the routed databases (``make check-chains``).

========  ==========================================  ======  ===================
Chains    Ports                                       Domain  Length (flops)
========  ==========================================  ======  ===================
0 to 19   ``scan_in[5s+c]``, ``scan_out[5s+c]``,       clk     1,344, and 1,340
          partition of slice ``s``, chain ``c``                for ``c`` = 4
20        ``scan_in[20]``, ``scan_out[20]``            clk     734
21        ``scan_in[21]``, ``scan_out[21]``            clk     733
22        ``scan_in[22]``, ``scan_out[22]``            pclk    48
========  ==========================================  ======  ===================

The two modes of the constraints are ``func`` (``scan_en`` and
``test_mode`` low) and ``shift`` (both high, both clocks at 10 ns). Both
come with the hand-off views.

Epoch sequence
--------------

Software runs each checkpoint as follows.

#. Stop the slices' event traffic.
#. Read ``STATUS`` until ``EVENTS_IDLE`` is all ones and ``PAGES_IDLE`` is
   set. Every page of the closing epoch is then in its filter.
#. Write ``FLIP`` to ``CMD``. If it ends with ``PSLVERR``, read ``STATUS``,
   wait for the refusing condition to clear and write it again.
#. Restart the slices' traffic. New events belong to the new epoch.
#. Read ``STATUS`` until every ``WALK_BUSY`` bit is low. Each line dirtied in
   the closing epoch has then been cleaned by its slice. ``WALK_OVERFLOW``
   shows which partitions walked by rows instead of by their log.
#. Let the checkpoint engine query the closing parity (``qry_req_parity`` =
   bit 0 of ``EPOCH`` before the flip) and copy the pages that hit.
#. Write ``CLEAR`` to ``CMD`` and wait until ``CLEAR_BUSY`` is low. The next
   ``FLIP`` is refused until the closing parity's ``FILTER_CLEAR`` is set.

Events that are not stopped in step 1 are not lost. Those that commit from
the third cycle after the flip on belong to the new epoch. Their pages can
still wait in the top's merge buffers when the walks end, and every page of
the closing epoch is in its filter 32 cycles after the last ``WALK_BUSY`` bit
falls. A query of a
parity whose clear is running returns hit, so the engine must finish step 6
before step 7.

Supply and IR
-------------

The block has one supply and one ground, always on. Its M8 and M9 straps
cover the whole die and carry only power, and the chip connects to its M9
straps. The block uses every layer up to M9, so the chip routes nothing over
it. The static IR limit of 3% per rail counts from the block's supply pins
(2.25% in the top, 0.75% in the partitions). Any drop in the chip's grid above
those pins is outside the block's share and must be budgeted by the chip. The
block draws about 260 mW (0.37 A at 0.7 V), about 3.7 W/mm\ :sup:`2`, which
is an estimate until the bench workload gives the activity.

The requirements name no bump map, so the block's IR figures assume one. Each
rail enters through bumps on a square grid of 50 um pitch, VDD and VSS a
quarter pitch either side of the die centre in both directions, and each bump
feeds the M9 straps under its 16 um square pad. A bump taken as one point on
a strap reads far worse than its pad on this kit's thin M9. ``make
check-ir`` reports each level's drop from these entries and the sum of the
top's and the partition's worst drops against 3%. The chip must give the
block at least this supply entry, or the figures must be run again on its
own bump map.

Each drop is a share of the kit's nominal 0.7 V at the typical corner's
power, as sign-off states it. The slow corner's timing rests on 0.63 V, so a
chip that budgets its supply there reads every drop 1.11 times larger:

=================================  ===================  ===================  ======
Drop (run r27)                     Share of 0.7 V       Share of 0.63 V      Limit
=================================  ===================  ===================  ======
Partition, sign-off (VDD, VSS)     0.32%, 0.31%         0.36%, 0.34%         0.75%
Partition, own check               0.52%, 0.50%         0.58%, 0.55%         0.75%
Top, sign-off                      1.96%, 1.43%         2.18%, 1.59%         2.25%
Top, own check                     2.04%, 1.74%         2.26%, 1.94%         2.25%
Both levels, own check             2.56%, 2.24%         2.84%, 2.49%         3%
=================================  ===================  ===================  ======

The limits are judged against 0.7 V. Against 0.63 V the top's own check
reads 0.01% over its 2.25%, and both levels together leave 0.16% of 3%.

Hand-off views
--------------

``make handoff`` builds the views from a clean checkout into
``build/handoff/LEVEL/``, from the databases that the sign-off run reads.
None of the generated views is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Levels
     - Content
   * - ``LEVEL.gds``
     - both
     - Layout. The top's GDS holds the partitions' layouts, and the eight
       filter macros as their abstracts (see below).
   * - ``LEVEL.lef``
     - both
     - Abstract, with M5 blocked over a partition but for a window over its
       clock pin
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - both
     - Timing model of each corner, each written in a session of its own,
       from constraints without a driving cell. The model writer leaves the
       constraints' timing derates out, so each input's setup and hold arcs
       take what the derates change in the required time at that input's
       loads (up to 30.5 ps at SS on run r24's partition); the clock to
       output arcs take the reader's own cell-delay derate. Each corner's
       differences are in ``LEVEL_CORNER_derates.txt`` of the build folder.
   * - ``LEVEL.v``
     - both
     - Routed netlist
   * - ``LEVEL.spef``
     - both
     - Extracted parasitics. The kit has one set of extraction rules, so one
       file serves every corner.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - both
     - Constraints of both modes. The partition's are its budgets
       (:doc:`budgets`).
   * - ``port_slack.rpt``
     - ``dlt_tracker``
     - Worst setup and hold slack on each port group at SS and FF
   * - ``htree.tcl``, ``htree_taps.rpt``
     - ``dlt_cluster``
     - The H-tree script, and the rising arrival at each tap's output at SS
       and FF with their spread
   * - ``dlt_cluster.png``
     - ``dlt_cluster``
     - Picture of the routed top's GDS

The filter macro ``dlt_ram2p_128x64`` comes from the project's own generator
(LEF, Liberty and model), which writes no layout, so DRC and LVS treat it as
a black box. Its Liberty holds typical figures only, as do the kit's memory
views, so every timing and power figure that involves a memory is an
estimate. Flat timing reads the routed netlists of both levels with the
partition's SPEF on each of its four instances.

Known limitations
-----------------

The README lists every open item with its figure. Those
that a chip integrator must plan for are:

* Release 1.3 (commit 939928f, run r27) is the block to integrate.
  Both levels pass ``signoff`` with the release bars, and so do flat timing
  and the block's skew: 82.6 ps at SS and 57.0 ps at FF against 100 ps, tap
  spread 5.1 ps at SS. The block inputs into the partitions keep 56.9 ps of
  setup at SS and 11.2 ps of hold at FF flat. Its partition misses the 53%
  utilization target (55.7% placed), with the outline unchanged.
* Timing closes with little room: the partition at +0.8 ps of setup at SS
  and +1.7 ps of hold at FF (its spine inputs), the top at +1.5 ps of setup
  (the Bloom memories' write data and masks), and flat timing at +1.5 ps
  of setup and +3.7 ps of hold.
* The top's port registers are clocked up to 30.7 ps from the mean
  arrival (sign-off's port skew at SS, run r27, limit 45.5 ps). Chip-level
  budgets on the ports that such registers serve should allow for it.
* The IR figures of the project's own check assume the bump grid given in
  `Supply and IR`_.
* Memory timing and power rest on typical-only views.
