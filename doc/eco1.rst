Functional ECO 1: the OVERFLOWS register
========================================

Release 1.3 adds the read-only register ``OVERFLOWS`` at APB offset 0x020,
defined in :doc:`interface` (APB registers, OVERFLOWS). The change is made
on the routed top of release 1.2. The frozen RTL and scripts stay as they
are, so that ``make`` still rebuilds release 1.2 exactly. This note is the
plan of the change. The ECO stage itself has not been written yet.

Logic
-----

The change is in the top's ``clk`` and ``pclk`` registers only.

* A new module, ``dlt_overflow_count``, inside ``u_regs``. Four registers
  hold each partition's ``WALK_BUSY`` bit of the previous cycle. A walk ends
  where that bit is set and the current one is clear, and it is counted
  where ``WALK_OVERFLOW`` is set. Up to four ends are added to a 32-bit
  counter in one cycle. The counter is cleared by the core reset and by
  ``CLRCNT`` (``clear_counters``), as the other counters are, so an end in
  the cycle of a ``CLRCNT`` is lost.
* ``u_regs`` returns the counter for request code 0. Code 0 is the ID's
  index, and ID is always answered by the APB slave itself, so no request
  with code 0 reaches the core today.
* ``u_apb`` forwards a read of 0x020 as a read with index 0, which
  ``apb_paddr[4:2]`` already gives. A write of 0x020 stays a local error.
* No port, no partition and no crossing changes. The counter is read over
  the same request and response toggles as the other counters.

The RTL change is a patch in ``eco/eco1/`` that ``make`` applies to a copy
of the sources. The bench's tests and the reference model's change are a
second patch there.

Netlist change
--------------

We synthesize the patched top with the project's synthesis script. Register
names survive synthesis, and every register whose next-state function the
patch changes is known from the patch:

* in ``u_apb`` the request registers (``request_toggle``,
  ``request_write``, ``request_code``), the transfer state and the
  registered ``apb_pready``, ``apb_pslverr`` and ``apb_prdata``, all of
  which read ``forward``;
* in ``u_regs`` the 32 ``response_data`` registers, which read the read
  mux;
* the 36 new registers of ``dlt_overflow_count``.

For each of these registers the ECO takes the cone of logic in front of
its D pin from the patched synthesis, back to registers and ports, and adds
its cells to the routed database. The D pin is moved to the new cone, and
an old cone cell left without a load is removed. Every other register and
cone is left as it is. ``signoff``'s ``equiv`` then compares the ECO's
netlist with the patched synthesis, register by register.

Placement, clock and scan
-------------------------

The ``u_regs`` cells lie in the spine between x = 95 and 199 um and y = 103
and 145 um. Within 15 um of their centre (170, 133 um) filler and decap
cells take 666 of 1,403 um\ :sup:`2` in run r24, so the new cells fit in
free rows next to the logic that they join. Every start cell is held FIRM,
the fill in the region is removed, the new cells are legalized into the
free sites, and the fill is placed again. No start cell moves.

The 36 new registers join the leaf nets of the spine's north register tree
that clock the other counters (``clknet_leaf_*_htree_spine_north_regs``),
each on the leaf nearest to it, or on one new leaf buffer fed from the same
tap where those leaves are full. The tree's skew, insertion and tap spread
are judged again by ``check-clock`` on the ECO's database.

The new registers are scan flip-flops like the others. They are stitched
into chain 21 (733 flip-flops in run r24), between two of its registers
that stand nearest to them, which gives 769 against the limit of 1,500.
Chain 20 and every partition chain stay as they are.

What stays frozen
-----------------

The ECO's own sign-off configuration holds these in its ``[frozen]``
table, with the release database as the start:

* the pins, their order and the outline;
* the clock tree's cells, places and sinks, except the new sinks, and the
  new leaf buffer if one is needed;
* the placement of every start cell, fill aside: the fill cells that make
  room are removed and placed again, so the table excepts them with that
  reason;
* the four partitions, their GDS and their views, which the top reads
  unchanged.

The netlist and the logic cannot be kept, because registers and logic are
added and the cones named above are replaced.

Estimate
--------

=====================  ============  =============================================
Figure                 Estimate      From
=====================  ============  =============================================
Cells added            at most 400   36 registers, about 100 cells of adder and
                                     popcount, the replaced cones of about 45
                                     registers, buffers from repair
Cells removed          at most 250   the old cones, and fill in the region
Cells moved            0             start cells held FIRM
Nets rerouted          at most 500   the new nets and every net that a moved D pin,
                                     a scan link or a clock leaf touches
=====================  ============  =============================================

The new logic runs on ``clk``. Its longest path, the counter's increment, is
a 32-bit add of at most 4, far inside the 909 ps period. The ``pclk``
logic has 10 ns. Hold is repaired on the changed nets with the partitions'
views as they are.
