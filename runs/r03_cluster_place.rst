Top placed: the Bloom clear flag
================================

``make place-dlt_cluster`` around the four partition abstracts (LEF and a
slow-corner Liberty view of the placed partition, r02), timed as in r02.

.. image:: p03_cluster_place.png

The die is 350.352 x 216.0 um (1.62:1). The partitions sit in the quadrants
(``u_trk0`` R0, ``u_trk1`` MX, ``u_trk2`` MY, ``u_trk3`` R180), the edge
channels are 10.80 and 10.58 um, the channel between north and south
partitions 9.72 um and the spine 54.22 um. Parity 0 Bloom macros stand 2 x 2
in the north half and parity 1 in the south half.

First placement
---------------

All 220 failing endpoints started at one register::

   Startpoint: u_bloom.clearing[1]$_SDFFE_PN1P_
      5   20.5   62.7   66.9  134.2 ^ place2832/Y (BUFx6f_ASAP7_75t_R)
     11   52.1  140.2  104.8  239.0 ^ place2831/Y (BUFx6f_ASAP7_75t_R)
     ...
     10   50.5  136.0  109.0 1164.0 ^ place2822/Y (BUFx6f_ASAP7_75t_R)
   ^ u_bloom.u_ram_p1_h1.u_ram/wd_in[0] (dlt_ram2p_128x64)
                            -337.0   slack (VIOLATED)

The clear flag of a parity drives the write data, the mask and the row
select of its four macros, about 540 pins along their west edges, and
electrical repair built an eleven-deep line of buffers along them.

Fixes, in the order tried
-------------------------

* One copy of the clear flag per macro (``clear_copy``), each holding its own
  value so that synthesis keeps the copies apart. Alone this gave -418 ps,
  because electrical repair still strung a line of buffers along each
  macro's 135 pins.
* Setup repair after electrical repair in the place stage. It rebuilt the
  lines as shallower trees.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
   * - first placement
     - -337.0
     - -26,452
   * - per-macro clear copies
     - -418.4
     - -100,659
   * - copies and setup repair
     - -13.8
     - -243.2

The worst path still passes seven buffers from the copy to the macro's
write data pins (845.8 ps against 832.0 ps required). A register stage for
each macro's write data and mask would end it; that is left for the routing
pass. The partition was unchanged by setup repair, which found no setup
violation there.

Not checked in this run: clock tree, hold, routing, DRC and supply drop.
Paths inside the partitions are timed only in r02, and the partition views
come from a placed database with ideal clocks. All figures rest on the
typical-only memory views and are estimates.
