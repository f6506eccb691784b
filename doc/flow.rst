Flow
====

The flow runs under make, one target for each stage and level:
``synth-``, ``floorplan-``, ``pdn-``, ``place-``, ``tree-``, ``stitch-``,
``cts-``, ``grt-``, ``route-``, ``eco-``, ``eco-touch-``, ``final-``,
``gds-`` and ``abstract-LEVEL``. A stage is redone only when the content of
its inputs, its command or the settings sections that it or an earlier
stage reads change. ``flow/scripts/with_settings.sh`` exports the level's
``config.mk`` at run time, so an edit of the clock tree or ECO settings
leaves the floorplan and placement current. The thread count is part of the
command, so it is left at its default of 8.

Clock tree
----------

The tree stage (``flow/scripts/cts_tree.tcl``) builds the tree and then,
before it judges the tree on estimates, cuts leaves whose registers span
more than ``CLOCK_LEAF_SPAN`` (24 um) or stand on both sides of a memory
column into parts with a driver each, and moves every other leaf driver to
the centre of its registers.

* In the partition it first copies each clock gate whose registers stand in
  more than one channel between the memory columns, one copy per channel
  (``CLOCK_GATE_CHANNELS``). After the tree it gives the pins that a clock
  net has in each further channel to a copy of its driver at that channel's
  band end (``CLOCK_CHANNEL_SPLIT``).
* At the top it balances each spine tap on its own and lifts the latest
  clock gates above their leaf buffers where that narrows the spread
  (``CLOCK_GATE_LIFT``). The first ECO then sizes each spine trunk buffer on
  the extracted wires (``flow/scripts/spine_trim.tcl``).

The top's global route stage (``flow/scripts/grt_htree.tcl``) runs the
partition's stage and then routes the H-tree's trunk, arms and legs alone
with the detailed router and makes their wires FIXED, so that the detailed
route stage keeps them where they are. If an ECO route stops with
DRT-1231, ``eco_route.tcl`` deletes every wire and routes again from the
guides, and the H-tree's wires are then routed again without that
protection (not seen so far).

``make clock-arrivals-LEVEL DB=... PARASITICS=...`` reports the clock
arrival at every register and memory of a database.

ECO stages
----------

The ECO stage (``flow/scripts/eco.tcl``) works on the routed database:

* it splits clock leaves whose registers span more than 24 um or a memory
  column (``flow/scripts/clock_leaves.tcl``);
* it mends the grid's reach in the partition (``flow/scripts/grid_eco.tcl``).
  The via stacks that pdngen left out at a memory row's halo line are copied
  in, and memory clock buffers at a rail's end move nearer a stack;
* it repairs slew, setup and hold with parasitics that
  ``flow/scripts/extract.tcl`` extracted in a session of its own;
* it routes again only the nets that its changes touched
  (``flow/scripts/eco_route.tcl``).

The touch-up stage (``flow/scripts/eco_touch.tcl``) repairs what that
routing moved in the same way. It then gives the buffers before any endpoint
that still misses hold the masters from ``ECO_HOLD_SWAP_CELLS`` that best
balance setup at SS and hold at FF (``flow/scripts/hold_swap.tcl``). Where
that leaves an endpoint under ``ECO_HOLD_MARGIN`` with more setup slack than
hold slack, one more buffer goes in before its D pin and the chain's masters
are chosen again; the buffer comes out again if the smaller of the two
slacks does not grow. The window stage (``flow/scripts/window_eco.tcl``)
then balances the endpoints short of setup once more, on the parasitics of
the touch-up's routing. At the
top, both ECO stages repair hold with a raised hold uncertainty at the
partitions' clock pins (``flow/scripts/partition_hold.tcl``), which sign-off
never sees. If the detailed router stops with DRT-1231, the pin's cell and
the changed cells beside it move apart and every net is routed again.

Partition views
---------------

``BLOCK_VIEWS=ready`` runs the top on the partition's views as they stand
(``abstract-cts-dlt_tracker`` writes them from the partition's clock tree
stage). ``flow/scripts/abstract.tcl`` writes each corner's view in a run of
its own, and adds to each input's setup and hold arcs the difference that
the constraints' derates make to the required time at the input's loads,
since the model writer leaves the derates out.
