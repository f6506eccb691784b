Partition at the 53% outline: memories alternating between the rows
====================================================================

Run r12 was the third attempt at the partition outline of the die-area goal
(137.376 x 101.52 um, 13,946 um2). It was judged at global route after the
clock tree and stopped there. Settings: ``r12/dlt_tracker.mk``.
Excerpts: ``r12/column_crossings.txt``, ``r12/global_route.txt``.

Design
------

In r05 the memory columns of the two rows stood one above the other, so the
14.16 um band between the rows was the only way across a column on M2 and
M4, and global routing overflowed (6,865, mostly on edges over the
memories). Here the ten memories alternate between the north and the south
row from west to east (``ARRANGEMENT = staggered`` in ``floorplan.py``), so a
line from west to east meets at most one memory at any point, and each
column leaves about 57 um of its height free. Each bank's pipeline stands
above or below the other row's state memory, between its own two pin edges,
and the slice pins sit on the west edge below the first north memory. The
two logs close the sequence, with a 17.2 um spine strip east of them.

Result
------

Placement reached 53.3% (3,997 um2 of cells on 7,494 um2 of rows). The
first pass of the global route after the tree left 26,052 of overflow
(22,021 horizontal), 21,115 of it on gcell edges of zero capacity over the
memories. The router's extra iterations did not bring it down in 19 of the
20 rounds, and the run was stopped.

``p12_tracker_grt.png`` shows the cause (cells coloured by unit, each
bank's ingress queue in its own hue and its pipeline darker, spine units
dark grey, overflow red). Nothing kept a unit in one region: the placer
spread bank 1's ingress queue along the band from the west edge to x = 95 um
and the page queue and walker over the east third, and the other queues
into the narrow regions above and below the count memories. The band, which
every column still leaves free, was therefore full of queue cells, and the
buses and the 144 entry clocks took routes over the state memories, where
M2 and M4 have no capacity. The column counts give the same picture: 318
to 562 nets cross each south-row column, against 465 for the first column
of r05's arrangement at 112.32 um.

Without fences that hold each queue to its region, which the global placer
takes as hard and which would also have to hold the unnamed logic around
each queue, this arrangement does not route. It is not taken further.
