Run r33: the walker's group skip, its size and the partition outline
====================================================================

Walks of full logs overran their bound when one bank's log entries lay on
both sides of a stretch of other banks' entries. With every event port busy
the partition bench read (commit fadeccc, bound 8 x (N - 1) + 64):

.. list-table::
   :header-rows: 1

   * - Log order
     - Span before
     - Bound
   * - 127 lines of bank 0, 128 of each other bank, bank 0's last line
     - 1,288
     - 1,080
   * - 127 lines of each bank, then each bank's last line
     - 1,408
     - 1,080
   * - the first order with 48 lines a bank
     - 472
     - 440

Each walker bank read every word between its first and last entries. When
the other banks had already read a stretch, a bank read it again alone, at
most one word in flight while an entry of its own waited, so bank 0 paid
191 reads for one entry in the first order.

Fix
---

The log now keeps, for each parity, one bit a bank and group of words, set
when a word with an entry of that bank is written and cleared at the flip
that opens the parity. A walker bank whose pointer stands in a group without
its entries moves to the next group in one cycle. A bank's read request also
counts the returning word by its own entries instead of as two, so words of
other banks inside its groups are read at one a cycle instead of two in
three.

The group size was chosen on the partition bench, with three probe orders of
our own beside the three above (not part of the bench): (a) 103 lines of
bank 0, then 25 times 5 lines of each other bank and one of bank 0, then 3
of each other bank; (b) as (a) with bank 0's line first; (c) 116 lines of
bank 0, then 62-word stretches of other banks' entries between pairs of bank
0's words at group edges. The probe also wrote the three orders above, and
its short order gives a few cycles less than the bench's (385 against 391 on
the built RTL). Spans in cycles, bound 1,080 (440 for the short order):

.. list-table::
   :header-rows: 1

   * - Group, read rate
     - Three orders above
     - (a)
     - (b)
     - (c)
     - Synthesized cells (um2)
   * - none (before)
     - 1,288, 1,408, 464
     - 1,144
     - 1,136
     - not run
     - 3,872.5
   * - 8 words, 2 in 3
     - 1,025, 1,019, 385
     - 1,136
     - 1,128
     - not run
     - not synthesized
   * - 8 words, 1 a cycle
     - 1,025, 1,019, 385
     - 1,096
     - 1,072
     - not run
     - 4,079.2
   * - 16 words, 2 in 3
     - 1,025, 1,026, 400
     - 1,144
     - 1,136
     - 1,112
     - 4,021.5
   * - 16 words, 1 a cycle
     - 1,025, 1,032, 385
     - 1,088
     - 1,080
     - 1,064
     - 3,968.1
   * - 32 words, 1 a cycle
     - 1,032, 1,034, 400
     - 1,088
     - 1,080
     - 1,168
     - 3,946.8
   * - 4 words, 2 in 3
     - 1,025, 1,019, 385
     - 1,019
     - 1,019
     - not run
     - 4,317.8

Four-word groups met every order but cost 445 um2 of cells, which the
partition's utilization cannot take. The read rate alone costs 12.5 um2.
The synthesized area moves by up to 50 um2 between equivalent forms of the
same logic (ABC's mapping), so the figures rank the choices only roughly.
We build 16-word groups with the faster read, which keep order (c) within
its bound and miss (a) by 8 cycles. That miss stays listed in the
specification's section Walks.

Outline
-------

The 16-word design was laid out in a clone of commit 5137a48 at the
137.376 um outline, and the same RTL at 137.808 um, both on eight threads:

.. list-table::
   :header-rows: 1

   * - Outline
     - Placed cells
     - Utilization, placed
     - After the clock tree, placed cells only
     - Setup at global route
   * - 137.376 x 105.84 (run r30, before)
     - 4,355.5 um2
     - 52.7%
     - 53.6%
     - +9.3 ps
   * - 137.376 x 105.84
     - 4,462.0 um2
     - 53.9%
     - 54.9%
     - -1.6 ps
   * - 137.808 x 105.84
     - 4,460.1 um2
     - 53.6%
     - 54.6%
     - -4.0 ps

In run r30 the placed cells grew by 0.1 point from the clock tree stage to
the final database, which would leave the narrow outline at about 55.0%
against the target's 55% limit. The wide outline is the widest on the
0.432 um grid within the 14,600 um2 limit. Both runs were stopped in
detailed routing.

The four-state test failed on this RTL: Icarus 13.0 does not elaborate a
part-select of a variable-indexed packed array element, as the group skip
wrote it. The next group's first word now comes from a function (commit
2eda303), which synthesizes to the same cells (3,968.1 um2, the netlist
differs only in net numbers), and the four-state test passes. Run r34 lays
out that commit.
