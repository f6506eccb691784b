Surviving mutants
=================

``signoff`` draws 30 mutants from each level's RTL and 20 more from its
control logic, and runs the testbench on each. A mutant survives when every
run still passes. We answer each survivor with a better test, and keep here
the ones for which no test can exist, because the mutant is equivalent to
the design at its ports or changes only what the specification leaves free.
The default draw depends on the RTL only, so it changes when the RTL
changes. Further draws (``--seed``) pick other mutants from the same RTL.

The survivors below are those of the default draw on the current RTL, in
which each bank of the walker follows the log with a pointer of its own from
the word of its first entry. Each reason was worked out on the RTL and on
the mutated netlist that ``signoff`` writes (``mutants/mutated.v``). For
each survivor other than partition mutant 2 we also ran the twelve bench
runs with the mutant in place, from an all-zero start, and compared every
port of the mutated design with those of the plain RTL 0.2 ns after each
edge of ``clk`` (and of ``pclk`` at the top). No run failed and no port
differed. The same comparison shows differences for partition mutant 2 in
the ``walkorder`` run only, and for top mutant 1, which is caught, in every
run.

The survivors of the draws made on the RTL of release 1.2, and their
reasons, are kept in ``runs/r26_mutant_reasons.rst``.

Partition
---------

The default draw caught 27 of 30 and 17 of 20 before the test below. In
the release run r27 it caught 28 of 30 and 17 of 20 by the block bench
alone, which is what a release counts; the partition's own bench also
catches control mutant 95. One survivor is now caught:

* Partition 2 (bit 7 of bank 2's first word in the parity-1 log,
  ``u_log.g_write[1].words``, stuck at 0) by the last trial of ``walkorder``
  (run after ``fliptraffic``). The trial logs 128 lines in each bank of
  slice 0, bank after bank, into parity 1, so the log is full and banks 2
  and 3 start at words 128 and 192. The mutant starts bank 2 at word 0, and
  the bank reads 128 words of other banks' entries before its first probe.
  With every event port busy its first clean request comes 300 cycles after
  the FLIP instead of 44, and the walk spans 1,273 cycles against
  8 x 127 + 64 = 1,080. The plain RTL spans 1,019.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Number
     - Mutant
     - Reason
   * - 14
     - ``decrement != '0`` stuck at 1 in ``line_changed`` of bank 3
     - Equivalent. In the mutated netlist ``line_changed`` reaches only
       ``write_enable``, through ``changed``, and ``write_enable`` drives only
       the memories' enables in the write slot. After a merge that changes
       nothing, the write-data register holds the newest contents of its
       row, which the memory already has, so the extra write stores the
       row's own contents. The memory's output changes after it, but
       ``read_state`` is used only in a merge cycle, and then holds the read
       of the read slot two cycles earlier in both designs.
   * - 20
     - Bit 3 of the candidate ``field + 5'd1`` stuck at 0 in ``new_count``
       of bank 1
     - Equivalent. In the mutated netlist the stuck bit belongs to the
       candidate for line code 3 in the parity-1 field of set half 1, which
       only a line of code 3 selects. No line takes code 3: initialisation
       writes zero to every row, a merge writes codes 0, 1 and 2 or the old
       code, and a row probe writes 0 or the old code.
   * - 95 (control)
     - ``push_first`` stuck at 1 in ``first_here`` of page queue entry 7
     - Not reachable from the block's ports, so it survives the block bench
       at a release, when the partition's own bench does not count. Entry 7
       then loads the staged page in every cycle in which the write pointer
       is at 7 without a push, and it holds a queued page then only when the
       queue holds all 16 entries. The top's round-robin merge returns a
       credit to a waiting stream at least every 4 cycles, so the block's
       ports cannot fill the queue. The partition's own bench, which holds
       ``pg_credit`` low, catches it in ``pagefill``. The page queue and
       the merge are unchanged since release 1.2, and this reason repeats
       the one worked out there (``runs/r26_mutant_reasons.rst``); it was
       not traced again on this draw's netlist.
   * - 103 (control)
     - ``line_changed`` stuck at 1 in ``changed`` of bank 2
     - Equivalent, as for 14. Every merge other than a row probe sets
       ``write_enable``, and an unchanged row is written back.
   * - 109 (control)
     - ``decrement != '0`` stuck at 1 in ``line_changed`` of bank 0
     - Equivalent, as for 14.

Top
---

The default draw caught 26 of 30 and 18 of 20. No survivor has a new test.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Number
     - Mutant
     - Reason
   * - 0
     - Clock inverted at the mask gate of bank 0 in ``u_trk1``
     - Equivalent. ``scan_mask`` then loads ``closing_mask`` on the falling
       edge inside the scan's merge cycle instead of the rising edge that
       ends it. ``closing_mask`` comes only from registers and has the same
       value at both edges. The walker reads ``scan_mask`` only through
       ``scan_hit``, in the cycle after the merge, and the gate's enable is
       low in that cycle, so both designs give the walker the same mask.
       With ``scan_en`` or ``test_mode`` high the gate is open in every
       cycle and the mask would load half a cycle early, but the interface
       holds both low in functional use. The bench raises ``test_mode``
       only for a core reset after its traffic and walks have stopped.
   * - 10
     - ``trk_wk_start`` stuck at 1 in ``u_port0``
     - Equivalent. The walker moves from ARMED to SEAL in the second cycle
       after the flip instead of the fifth. In SEAL it loads the bank
       pointers, ``word_end``, ``scan_index`` and ``probe_scan`` in every
       cycle. ``sealed`` is low from the first to the fourth cycle in both
       designs, so both leave SEAL at the sixth, and the loads that the
       walk uses are those of the fifth cycle, after the log's flush write.
       ARMED and SEAL drive the same ``wk_busy``, and no other logic tells
       them apart.
   * - 18
     - Bit 30 of the count memory's read data inverted in bank 1 of
       ``u_trk1``
     - Equivalent. Bit 30 is padding. The bank keeps bits 25:16 and 9:0,
       and in the mutated netlist bit 30 feeds only its own hold mux.
   * - 22
     - A lane of the Bloom ``bit_value`` write port inverted
     - Equivalent. In the mutated netlist the mutated net drives nothing. It
       is the data of a disabled lane of the write port for
       ``bit_value[0][0]``, and the flop takes the unmutated net. A lane
       that really sticks is caught by ``filterlanes``.
   * - 98 (control)
     - ``state == LOG`` stuck at 1 in ``entry_pop`` of ``u_trk1``'s walker,
       bank 0
     - Equivalent. Entries are pushed only from ``read_back``, two cycles
       after a read, and reads are granted only in LOG. The walker leaves LOG
       only on ``log_finished``, which needs ``read_sent``, ``read_back``
       and every entry count at zero, and a reset clears them too. Outside
       LOG the queue is therefore empty, and ``entry_pop``, which also needs
       a non-zero count, is low in both designs. In the mutated netlist the
       stuck term is ANDed with exactly that count and ``!probe_valid[0]``.
   * - 100 (control)
     - ``changed`` stuck at 1 in ``merge_active & changed`` of bank 1 in
       ``u_trk1``
     - Equivalent, as for partition mutant 14. A row probe with no closing
       count also writes back its row, whose closing counts are already
       zero and whose lines are unchanged.
