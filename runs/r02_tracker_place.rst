Partition placed at depth 16
============================

``make place-dlt_tracker`` on the depth-16 netlist: floorplan, power grid,
scan flop swap, timing-driven global placement, electrical repair and
detailed placement, timed at SS with 5% derates, 10% on the memories,
27 ps uncertainty, ideal clocks and placement parasitics.

.. image:: p02_tracker_place.png

The bank memories stand 2 x 2 with the state and count memory of each bank
facing its pipeline and a routing gap between the rows. The slice pins are on
the west edge, the spine pins on the east edge near the south corner.

::

   utilization 0.5287 (cells 4061.4 um2, rows 7682.6 um2)
   wns max 0.00
   tns max 0.00
   worst slack max 34.05
   Startpoint: wk_overflow$_SDFFE_PN0P_
   Endpoint: wk_overflow (output port clocked by clk)

A global route on the placed database (by hand, uniform 0.25 layer
adjustment, not part of the flow) gave no overflow at 27.7% of the routing
resource and 202,833 um of wire.

The die is 137.376 x 101.52 um, sized from the cell area so that standard
cells fill 53% of the rows outside the memory keep-outs. The floorplan check
passes every item but the scan chains, which are not stitched yet.

Not checked in this run: clock tree, hold, routing, DRC and supply drop. All
figures rest on the typical-only memory views and are estimates.
