Floorplan
=========

The cluster is floorplanned at two levels. The tracker partition
``dlt_tracker`` is hardened once and placed four times around the spine of
``dlt_cluster``. Both floorplans follow the data flow. Slice events enter a
partition on its slice edge, wait in the bank's ingress queue, and pass
through the bank pipeline, which reads and writes the bank's two memories.
First-dirtying events then leave eastwards, as log entries and as pages for
the spine. Clean requests come back west from the walker. At the top, the four
page streams meet in the middle of the spine, and the Bloom memories sit above
and below them.

The floorplan is written as scripts that find every object by query:
``flow/scripts/floorplan.tcl`` (die, rows, tracks), ``flow/scripts/floorplan.py``
(memories, partitions, keep-outs and pins on OpenDB) and
``flow/scripts/pdn.tcl`` (taps and supply grid). The sizes and margins are set
in ``flow/dlt_tracker/config.mk`` and ``flow/dlt_cluster/config.mk``.

The synthesized partition has 23,290 cells (6,716 flops). Each table names
the run that its figures come from. Memory timing rests on typical-only
views, so every slack here is an estimate.

Partition
---------

Arrangement
~~~~~~~~~~~

The partition is drawn as ``u_trk0``, with its slice edge to the west. From
west to east it holds:

* the ingress strip, 28 um wide, where each bank's queue sits beside its own
  group of slice pins,
* two bank columns, each with a count memory (``MY``, pins east), a 16.10 um
  channel for the bank logic and a state memory (``R0``, pins west), so that
  both pin edges face the pipeline between them,
* the two log memories (``MY``, pins east),
* the spine strip (15.99 um) with the spine pins.

Banks 0 and 1 are in the north row and banks 2 and 3 in the south row. Memory
backs face each other across one shared halo, since they have no pins. The
18.48 um band between the rows is open to placement, and the placer fills it
mostly with the page queue and the walker, which take pages and log entries
from all four banks.

The memories block M2 to M4 over their whole area and M5 runs north to south,
so every net from one side of a memory column to the other passes through the
band. The ingress queues hold half of the partition's flops (3,416 of 6,716),
and the strip is sized to hold all four, so that no queue and none of its
entries' gated clocks straddles the first memory column. The buses that cross
the band are then each queue's output to its bank, the first-dirtying entries
and pages on their way to the log and the page queue, and the clean requests
back to the west edge. ``tools/layout/column_crossings.py`` counts the nets
that cross each column, and ``tools/layout/congestion_map.py`` draws the cells
by unit with the global router's overflow.

The bank merge stage must close in one cycle from registered read data, and
the partition-to-spine paths have about 565 ps from flop to flop. We kept the
wires of these paths shortest: each bank's logic sits between the pin edges of
its own two memories, and the spine pins sit at the corner that the mirrored
copies turn towards the die centre. This is the net weighting by longest path
that *Power-Performance Study of Block-Level Monolithic 3D-ICs Considering
Inter-Tier Variations* (section 3.1, Floorplanning) uses for its timing-driven
floorplanner, applied here by hand to a fixed arrangement.

``make place-dlt_tracker`` draws the placed partition in
``build/dlt_tracker/4_place.png`` (memories grey, their pin edges red,
standard cells blue, block pins purple).

Size
~~~~

The utilization target is 53% of the row area outside the memories and their
keep-outs, counted on the placed design (scan flops, port buffers and
electrical repair included, taps and end caps left out). The figures are from
run r34. At 53% its placed cells would need 8,415 um2 of rows, a partition
139.104 um wide and 14,723 um2, over the 14,600 um2 that the outline may take.
The outline is therefore the widest on the grid within that limit, and the
partition stands within the target's 2 points at 53.6%.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Memory area (4 of 16.72 x 42, 6 of 8.36 x 42)
     - 4,915.7 um2
   * - Standard cells after placement
     - 4,460.1 um2
   * - Rows at 105.84 um high
     - 8,317.1 um2 (53.6%)
   * - Height: core margin and south halo 2.16, south memory 42, band
       18.48, north memory 42, north halo and 0.12 to the die edge 1.20
     - 105.84 um
   * - Width: core margin 0.432, ingress strip 28.026, then twice count
       8.36, channel 16.102, state 16.72 and a shared gap of 1.10, then log
       8.36, spine strip 15.994, core margin 0.432
     - 137.808 um
   * - Die area
     - 14,585.5 um2

The width is a multiple of 0.432 um and the height of 2.16 um, so that sites,
rows and the M4 and M5 tracks line up, including in the mirrored copies. The
bank channels and the spine strip share the width that the ingress strip and
the memories leave, and each memory is rounded up to a site, which is why
the two differ by 0.108 um.

Six arrangements were judged at the earlier height of 101.52 um, each at global route after
the clock tree (``runs/``):

.. list-table::
   :header-rows: 1

   * - Run
     - Arrangement
     - Nets across the three columns
     - Overflow
   * - r05
     - ingress strip 14 um, band open
     - not counted
     - 6,865 (85% on edges over the memories)
   * - r11
     - ingress strip 24 um, band blocked under the columns
     - 489, 407, 188
     - 0 after 9 extra passes
   * - r12
     - memories alternating between the rows
     - 107 to 562 a column
     - 26,052 in the first pass, stopped
   * - r13
     - ingress strip 24 um, band open
     - not counted
     - 512 after 20 extra passes
   * - r14
     - ingress strip 28 um, band open
     - 201, 267, 51
     - 0 after 7 extra passes
   * - r15
     - ingress strip 28 um, band blocked but for four rows along each edge
     - not counted
     - 0 after 6 extra passes

In r05 and r13 the ingress queues did not fit their strip and spilled past the
first memory column, and their entries' gated clocks and write data crossed
the band with the other buses. In r11 the blockage left the band without
cells under the columns, 14.16 um from memory to memory against the 12 um
that the specification allows a plain channel, and the rows under it still
counted towards the utilization that the cells could not use. r15 kept four
rows of cells along each edge of the band, so that 12.0 um stayed without
cells, but its hold at global route was 18 ps worse than r14's. In r12 no
column blocks the full height, but the placer spread bank 1's queue along the
band and the spine units over the east third, so more nets had to pass over
the memories. We use r14. From r14 on, the clock tree stage also cuts every
leaf whose registers stand on both sides of a memory column (see the clock
tree notes in the specification).

Memories and keep-outs
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Orientation
     - Lower left (um)
   * - count, bank 0 / 2
     - ``MY``
     - 28.458, 62.64 / 28.458, 2.16
   * - state, bank 0 / 2
     - ``R0``
     - 52.92, 62.64 / 52.92, 2.16
   * - count, bank 1 / 3
     - ``MY``
     - 70.74, 62.64 / 70.74, 2.16
   * - state, bank 1 / 3
     - ``R0``
     - 95.202, 62.64 / 95.202, 2.16
   * - log, parity 0 / 1
     - ``MY``
     - 113.022, 62.64 / 113.022, 2.16

Every memory is on a site and on a row boundary that is also a multiple of
0.048 um, so its M4 pins lie on the M4 tracks. Each has a 1.08 um halo (four
rows), and ``tapcell`` cuts the rows back by the same amount, so no cell sits
in a keep-out. The halo on the pin edges is no wider than that, because the
memory inputs need about five hold buffers each close to the pins.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge and layer
     - Place
   * - ``ev_valid[b]``, ``ev_ready[b]``, ``ev_data`` bits of bank ``b``
     - west, M4
     - one group per bank, bank 0 northmost, banks 0 and 1 beside the north
       row and banks 2 and 3 beside the south row
   * - ``cr_valid``, ``cr_ready``, ``cr_data``
     - west, M4
     - in the band between the memory rows
   * - ``pg_*``, ``ep_*``, ``wk_*``, ``ev_idle``, ``init_busy``, ``rst_n``,
       scan ports
     - east, M4
     - from the south corner upwards (59 pins, 1.1 to 23.7 um)
   * - ``clk``
     - M5, inside the die
     - partition centre, between two supply straps

Edge pins are at least 0.192 um apart. A bus that splits into four equal parts
goes to the bank groups, and any other slice bus goes to the band. The clock pin
has a 0.6 um ring of M5 blockage in the partition, and the abstract's M5
obstruction has a window over the pin and the ring, so that the top can drop
its H-tree via onto the pin from M6. The abstract leaves M6 and above free.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width, pitch (um)
   * - M1, M2
     - rails on every row boundary
     - 0.018, 0.54
   * - M4
     - horizontal straps, each over a rail of its own net, stopping 1 um
       short of the memory keep-outs and the die edges
     - 0.12, 10.8
   * - M5
     - vertical VDD and VSS pairs, the partition's supply pins, over the
       memories too, and one more pair at x = 27.024 and 122.448 um
     - 0.12, 5.4
   * - M4 to M5
     - memory rails to the M5 straps that cross them
     -

pdngen builds the rails, the M5 straps and their stacked vias. It refuses a
rail's via stack through an M4 strap of the same net and then reports that
rail as an unconnected channel, so ``pdn.tcl`` draws the M4 straps after the
grid, each over a rail of its own net, where it joins the M5 straps through
the existing stacks. ``check_power_grid`` finds every shape of both nets
connected, at the grid stage and again after placement.

A row that begins at a memory keep-out is fed along its M1 rails from one
side only. Loaded evenly, a row end of length d drops as much as the middle
of a 2d span between two straps, so a row end more than half a pitch
(2.7 um) from the nearest strap gets a pair of its own at the keep-out's
edge, on the regular pairs' M5 tracks (``PDN_EDGE_STRAPS``). Two row ends
qualify: the west end of the slice-side rows at the bank 0 and 2 count
memories' keep-out (3.95 um from the next strap) and the start of the spine
strip's rows at the east log memory's keep-out (3.59 um). The grid stage
prints each pair with its reason.

Top
---

Partitions and channels
~~~~~~~~~~~~~~~~~~~~~~~

The top takes its size from the partition's abstract:

* height 2 x (105.84 + 1.08) + 10.8 = 224.64 um,
* width 2 x (10.8 + 137.808) + 54.0 = 351.216 um, an outline of 1.56:1 and
  78,897 um2.

.. list-table::
   :header-rows: 1

   * - Instance
     - Slice, quadrant
     - Orientation
     - Lower left (um)
   * - ``u_trk0``
     - 0, north-west
     - ``R0``
     - 10.800, 112.32
   * - ``u_trk1``
     - 1, south-west
     - ``MX``
     - 10.800, 1.08
   * - ``u_trk2``
     - 2, north-east
     - ``MY``
     - 202.392, 112.32
   * - ``u_trk3``
     - 3, south-east
     - ``R180``
     - 202.392, 1.08

Each copy turns its slice edge to the die edge and its spine corner to the die
centre. A mirrored copy keeps its pins on the top's tracks only when its far
edge does, so the east copies sit 0.216 um further out than the west ones and
the north copies 1.08 um below the core edge.

.. list-table::
   :header-rows: 1

   * - Channel
     - Width (um)
     - Holds
   * - west, slice edge
     - 10.80
     - port buffers of slices 0 and 1
   * - east, slice edge
     - 10.58
     - port buffers of slices 2 and 3
   * - middle, west and east
     - 9.72
     - H-tree arms on M6 and their buffers
   * - spine
     - 54.22
     - top logic and the Bloom memories

``make place-dlt_cluster`` draws the placed top in
``build/dlt_cluster/4_place.png``, in the same colours.

Spine
~~~~~

The four parity-0 Bloom memories stand 2 x 2 at the north end of the spine and
the four parity-1 memories at the south end, row 0 of each group at the die
edge. The west column is ``MY`` and the east column ``R0``, so both pin edges
face the 16.4 um logic column between them. The middle of the spine, between
the two groups and beside the four partitions' spine corners, holds the page
merge and the epoch sequencer. The memories have the same 1.08 um halo as in
the partition, and the partitions one of 1.08 um as well.

Pins
~~~~

Each slice port is placed on its edge at the height of the partition pin that
it feeds, so its port buffer drives a straight wire across the channel. The
clock, APB, query, reset and scan ports are spread over the north edge of the
spine on M5, with ``clk`` in the middle. Placing each block pin where its
connected pin lies follows the pin assignment of *Power-Performance Study of
Block-Level Monolithic 3D-ICs Considering Inter-Tier Variations* (section 3.2,
MIV Planning). One pass is enough here, because the partition pins are fixed
by the partition's own floorplan before the top is placed.

Power grid
~~~~~~~~~~

The top uses the partition's rails and M4 and M5 straps wherever it has rows,
so the channel and spine cells have a supply. M8 (horizontal) and M9
(vertical) straps, 1.6 um wide at a 4.62 um pitch, cover the whole die and
carry the top's supply pins. A pair of M8 straps (VSS, then VDD 2.0 um above)
is centred within 0.1 um of each partition's centre line, 54.0 um in the
south and 169.56 um in the north, so that the current drawn there has a
short way up to both nets. Stacked vias join the M8 straps to the channel
M5 straps and to every partition's M5 pins. The M5 to M8 stacks are given a
cut pitch of 0.34 by 0.08 um and the M8 to M9 vias one of 0.114 um, wider than
pdngen's own, because the kit's DRC deck rejects the default V6 and V8
spacing. No signal may use M8 or M9.

Scan flops
----------

``flow/scripts/scan_swap.py`` replaces every synthesized ``DFFHQN`` with the
``SDFH`` of the same drive after the floorplan. Both have only ``QN``, with
``QN`` equal to the inverted ``D``, so no inverter is needed (a ``DFFHQ`` would
get one). ``SE`` goes to ``scan_en``. Until the chains are stitched, ``SI``
follows ``D``, so the flop keeps its function in both modes and no tie net
with thousands of loads exists. Run r04 swapped 6,724 flops in the partition
and 1,512 at the top, every flop of both netlists of the time.

The constraints hold ``scan_en`` constant, and timing repair leaves a constant
net alone. ``place.tcl`` therefore releases it while it repairs, so that the
scan enable gets its buffer tree, and restores it for the timing report.

Placement results
-----------------

Global placement is timing driven, at the design's own uniform density plus
0.10. Electrical repair and detailed placement follow. The table gives the
first placement of each level, runs r02 and r03, on an earlier netlist whose
cell count the utilization column reflects (taps included). Timing is read at SS
with the constraints' 5% OCV (10% on the memories), 27 ps setup uncertainty,
ideal clocks and placement parasitics from the kit's RC figures.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - ``dlt_tracker``
     - 137.376 x 101.52
     - 52.9%
     - 0 (+34.1)
     - 0
     - ``wk_overflow`` register to its pin
   * - ``dlt_cluster``
     - 350.352 x 216.0
     - 10.4% (own cells)
     - -337.0
     - -26,452
     - ``u_bloom.clearing[1]`` to the parity-1 memories

A global route of each placed database (``global_route`` run by hand with
the flow's layers and a uniform 0.25 layer adjustment, not part of the flow)
left no overflow on either level. The partition used 27.7% of the M2 to M5
resources (M2 37.8%, M3 39.5%, M4 21.9%, M5 8.1%) for 202,833 um of wire, and
the top 4.9% of M2 to M7 for 130,764 um.

Every failing top endpoint (220 of them) is a data or mask pin of a parity-1
Bloom memory, driven by one ``clearing`` register through an 11-deep buffer
chain that electrical repair built for its 512 loads. No setup repair runs at
placement. The partition's views for the top are written from the placed
database with ideal clocks, so the top's slack across the boundary is an
estimate until the partition is routed.

Floorplan check
---------------

``tools/check_floorplan.py`` runs in OpenROAD's Python on each placed database
with the level's settings (``make check-floorplan``). It holds them to these
rules and exits non-zero on any failure or open item:

* partition utilization 53% within 2 points,
* every memory and partition placed, on the site and row grid, in an
  orientation without rotation, and with a halo that no row enters,
* the partition's slice pins on the west edge in bank order with bank 0
  north, its spine pins in the south half of the east edge, its clock pin on
  M5 within 3 um of the centre, and all pins on M4 or M5,
* each bank's count and state memories in one row with their pin edges facing
  each other, banks 0 and 1 north,
* the top's partitions in their quadrant orientations, every channel at most
  12 um, parity-0 memories north and parity-1 south with pins towards the
  spine's middle, slices 0 and 1 west, 2 and 3 east, and clock, APB and query
  ports on the north edge of the spine,
* the settings' top routing layer M5 for the partition and M7 for the top,
  supply shapes no higher than M5 and M9, and no signal wire above the top
  routing layer,
* scan chains of at most 1,500 flops.

The chains are not stitched yet, so the last rule reports ``not stitched``
on both levels. An item that misses can stand in ``signoff/pending`` under
``floorplan_ITEM`` (colon as underscore) with its reason. It is then printed
as ``PEND`` and does not fail the target, and a listed item that passes
fails, so that a stale row is removed. The chain item is listed there until
the chains are stitched. All other rules passed in the run above. The chain rule follows each ``SI`` back through buffers, inverters
and lockup latches to a flop's ``QN`` or to a ``scan_in`` port. On copies of
the placed partition stitched by hand, one chain of 6,724 flops failed it and
five chains of at most 1,345 flops passed.

The check was seen to fail once on bad inputs: the placed partition with the
bank 1 state memory mirrored to ``MY``, read with a copy of the settings that
named M6 as the top routing layer::

   FAIL  settings:MAX_ROUTING_LAYER       M6 (must be M5)
   FAIL  bank1:pins_face_pipeline         count MY pins east, state MY pins east
   OPEN  chains:stitched                  not stitched: 6724 of 6724 scan flops ...
   check_floorplan dlt_tracker: 57 passed, 2 failed, 1 open

Constraint check at placement
-----------------------------

The place stage runs ``check_setup`` once the constraints are whole again,
and ``flow/scripts/check_setup_log.py`` fails the stage on an unconstrained
endpoint, a register without a clock, a combinational loop or an SDC line
that matched nothing. The place stage itself stops on an unconnected supply
pin, and ``check_placement`` on an illegal cell or macro. At the top, the
first stages of the reset synchronizers (bounded by ``set_max_delay`` from
the raw reset pins) and, until the chains are stitched, the scan outputs of
the partitions are exempt by ``SETUP_CHECK_EXEMPT`` with that reason.

The check was seen to fail: its first version ran while the place stage had
lifted the case analysis on ``scan_en``, and it failed the partition on 6,868
unconstrained ``SE`` pins. A log with one exempt and one plain unconstrained
endpoint failed on the plain one alone.

Open items
----------

* Scan chains are not stitched, so chain lengths are unchecked.
* The top misses setup at placement on the ``clearing`` fan-out, by 337 ps.
* Only a global route estimate has run, outside the flow, and the partition's
  views come from the placed database.
* The placement stage does not yet fail on an unconstrained endpoint or on a
  constraint that matches nothing.
* The outline is 350 x 216 um against the plan's 335 x 210 um, because the
  partition's cell area grew with the present netlist.
* Supply drop has not been analysed. The M8 and M9 straps need the resistances
  that the kit's platform leaves out before the flow can analyse them.
