Functional ECO 1: the OVERFLOWS register
========================================

The read-only register ``OVERFLOWS`` at APB offset 0x020, defined in
:doc:`interface` (APB registers, OVERFLOWS), was planned as a change on the
routed top of release 1.2. This note is that plan. The ECO stage itself has
not been written, and no release has the register. Release 1.3 changed the
RTL of both levels and was laid out again, so the patches in ``eco/eco1/``
apply to the sources of commit 1e8352a (``make -f Makefile -f
eco/eco1/eco1.mk test-eco1`` there), and the figures below are those of
release 1.2's database. The same change on a later release needs a new
mismatch run on that release's netlist.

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
names survive synthesis. The registers whose next-state function changes,
and any clock-gate enable that changes, are found by a mismatch run between
the release netlist and the patched synthesis, not by hand. From the patch
we expect these:

* in ``u_apb`` the request registers (``request_toggle``,
  ``request_write``, ``request_code``), the transfer state and the
  registered ``apb_pready``, ``apb_pslverr`` and ``apb_prdata``, all of
  which read ``forward``;
* in ``u_regs`` the 32 ``response_data`` registers, which read the read
  mux;
* the 36 new registers of ``dlt_overflow_count``.

That is about 73 registers, 41 in ``u_apb`` and 32 in ``u_regs``, and the
36 new ones. For each of them the ECO takes the cone of logic in front of
its D pin from the patched synthesis, back to registers and ports, and adds
its cells to the routed database once, shared logic included. Each cone
input is joined to the routed net of the same register or port, behind any
buffer that repair put on it. The D pin is moved to the new cone, and old
cone cells left without a load are removed, with their wires, until none is
left. Every other register and cone is left as it is. ``signoff``'s
``equiv`` then compares the ECO's netlist with the patched synthesis,
register by register, and the gate-level bench runs on it.

Placement, clock and scan
-------------------------

The registers that the change touches stand in the spine's north half,
``u_regs`` mostly around x = 170 um and y = 133 um and ``u_apb`` at the
north end, beside the APB pins. Before the stage is written we measure the
free sites from the release database in a 20 um window around each group of
changed registers, and give each new cell a start point there, next to the
registers that it feeds. Every start cell is held FIRM, the fill in the
window is removed, the new cells are legalized into the free sites, and the
fill is placed again. No start cell moves.

The 36 new registers are not gated, as in the patched RTL. They join the
ungated leaf nets of the spine's north register tree that clock the other
counters (``clknet_leaf_*_htree_spine_north_regs``), each on the leaf
nearest to it. Where those leaves are full, one new leaf buffer is fed from
the net that drives the existing leaf buffers, never from the tap itself,
which would bypass the spine's delay buffers and clock the new registers
about 160 ps early. Its arrival must lie within the leaves' spread before
routing. The tree's skew, insertion and tap spread are judged again by
``check-clock`` on the ECO's database.

The new registers are scan flip-flops like the others. They are stitched
into chain 21 (733 flip-flops in run r24), which gives 769 against the
limit of 1,500. Each new register goes beside a chain neighbour on its own
leaf, so that the chain keeps each leaf's registers together. The new shift
links are timed for hold at FF in shift mode, and the shift simulation runs
through chain 21 again. Chain 20 and every partition chain stay as they
are.

What stays frozen
-----------------

The ECO's own sign-off configuration holds these in its ``[frozen]``
table, with the release database as the start:

* the pins, their order and the outline;
* the clock tree's cells, places and sinks, except the new sinks, and the
  new leaf buffer if one is needed;
* the placement of every start cell, with three exceptions, each with its
  reason: fill and decap cells in the windows, which are removed and placed
  again; the old cone cells, which are removed; and the routing of the
  touched nets;
* the power grid and the H-tree's routing;
* the four partitions, their GDS and their views, which the top reads
  unchanged.

The netlist and the logic cannot be kept, because registers and logic are
added and the cones named above are replaced.

Sign-off configuration
----------------------

``signoff/dlt_cluster_eco1.toml`` includes the top's locked limits and the
top's shared settings (``signoff/dlt_cluster.common.toml``) unchanged. It
runs from the patched copy, whose ``build`` link leads back to the
project's build folder, so that its design and bench are the patched ones.
It names the resynthesis of the patched RTL for ``equiv``, the ECO's
database, and a ``[frozen]`` table whose start is the release database, and
its goals bound ``cells_added``, ``cells_moved`` and ``nets_rerouted``. The
exceptions for fill, decap and the old cone cells are added with the stage,
once their names are known.

Estimate
--------

=====================  ==============  ==========================================
Figure                 Estimate        From
=====================  ==============  ==========================================
Cells added            about 600       36 registers, about 100 cells of adder and
                                       popcount, the replaced cones of about 73
                                       registers, buffers from repair, fill
                                       again in the windows
Cells removed          about 300       the old cones, besides the fill and decap
                                       of the windows
Cells moved            0               start cells held FIRM
Nets rerouted          about 700       the new nets, and every existing net that
                                       gains or loses a load: ``clear_counters``,
                                       the ``WALK_BUSY`` and ``WALK_OVERFLOW``
                                       sources, the cones' inputs, the clock
                                       leaves and the scan links
=====================  ==============  ==========================================

A first synthesis of the patched top with the project's script, in a copy
of the sources with both patches applied, has 7,468 cells against the release's 7,092
and 1,551 registers against 1,515. The 36 new registers are named
``u_regs.overflows``, after the signal that they drive, and one unnamed
register of the release came out under another unnamed name, so the
mismatch run must match unnamed registers by their function, not by name.
These figures become the goals of the ECO's own sign-off configuration once
the netlist change has been counted on the release database.

Timing
------

The new logic runs on ``clk``. Its longest path starts at a spine port's
capture register, which the south spine tree can clock, and runs through the
end detection, the count of up to four and a 32-bit add into the counter on
a north leaf. ``pclk`` logic has 10 ns. Full timing in every mode at SS and
FF runs before routing, and every path whose clock arrival or load changed
is repaired, not only the changed nets. Extra sinks on a leaf also delay the
registers already on it. The crossings check runs again, since the request
code feeds the held command crossing, and the hand-off views are written
again.

``ID`` keeps its value, so software tells a release with ``OVERFLOWS`` from
one without it by reading 0x020, which a release without it answers with
``PSLVERR``.
