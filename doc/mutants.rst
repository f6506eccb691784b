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
which each bank of the walker reads the log from the word of its first entry
to that of its last and skips the 16-word groups without its entries, and
one read serves every bank whose pointer is at the word. The reasons of this
draw were worked out on the RTL. Where a survivor
is the same mutation as one of the previous draw at another number, its
reason is the one that was also checked there on the mutated netlist that
``signoff`` writes (``mutants/mutated.v``) and by comparing every port with
the plain RTL's over the twelve bench runs; that comparison was not made
again on this draw.

The survivors of the draws made on the RTL of release 1.2, and their
reasons, are kept in ``runs/r26_mutant_reasons.rst``.

Partition
---------

The default draw caught 27 of 30 and 18 of 20 by the block bench alone
(commit 2eda303), which is what a release counts. The partition's own bench also
catches control mutant 94. The five survivors are the mutations of the
previous draw (run r28), where 29 was numbered 28 and 104 was numbered 105,
and the bank's RTL, where all of them lie, is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Number
     - Mutant
     - Reason
   * - 13
     - ``decrement != '0`` stuck at 1 in ``line_changed`` of bank 3
     - Equivalent. ``line_changed`` reaches only ``write_enable``, through
       ``changed``, and ``write_enable`` drives only the memories' enables
       in the write slot. After a merge that changes nothing, the
       write-data register holds the newest contents of its row, which the
       memory already has, so the extra write stores the row's own
       contents. The memory's output changes after it, but ``read_state``
       is used only in a merge cycle, and then holds the read of the read
       slot two cycles earlier in both designs.
   * - 18
     - Bit 3 of the candidate ``field + 5'd1`` stuck at 0 in ``new_count``
       of bank 1
     - Equivalent. The stuck bit belongs to the candidate for line code 3,
       which only a line of code 3 selects. No line takes code 3:
       initialisation writes zero to every row, a merge writes codes 0, 1
       and 2 or the old code, and a row probe writes 0 or the old code.
   * - 29
     - ``old_count[19:15] != '0`` stuck at 1 in ``closing_set`` of bank 3
     - Equivalent. The term is the parity-1 count of set half 1, which a
       row probe reads while parity 1 closes. A zero count means that no
       line of that half is dirty in parity 1 (the invariant that the
       Murphi models check), so ``closing_mask`` and with it ``scan_hit``,
       ``scan_mask`` and the new row are the same in both designs. The
       mutant only sets ``changed`` for a row whose closing counts are both
       zero, and that row is written back with its own contents, as for 13.
   * - 94 (control)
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
       the one worked out there (``runs/r26_mutant_reasons.rst``).
   * - 104 (control)
     - ``line_changed`` stuck at 1 in ``changed`` of bank 2
     - Equivalent, as for 13. Every merge other than a row probe sets
       ``write_enable``, and an unchanged row is written back.

Top
---

The default draw caught 26 of 30 and 18 of 20 (commit 2eda303). No survivor has a
new test. The six survivors are the mutations of the previous draw (run
r28), where 101 was numbered 99 and 104 was numbered 102.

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
       pointers, last words and reading flags, ``scan_index`` and
       ``probe_scan`` in every cycle. ``sealed`` is low from the first to the fourth cycle in both
       designs, so both leave SEAL at the sixth, and the loads that the
       walk uses are those of the fifth cycle, after the log's flush write.
       ARMED and SEAL drive the same ``wk_busy``, and no other logic tells
       them apart.
   * - 18
     - Bit 30 of the count memory's read data inverted in bank 1 of
       ``u_trk1``
     - Equivalent. Bit 30 is padding. The bank keeps bits 25:16 and 9:0,
       and in the mutated netlist bit 30 feeds only its own hold mux.
   * - 23
     - A lane of the Bloom ``bit_value`` write port inverted
     - Equivalent. In the mutated netlist the mutated net drives nothing. It
       is the data of a disabled lane of the write port for
       ``bit_value[0][0]``, and the flop takes the unmutated net. A lane
       that really sticks is caught by ``filterlanes``.
   * - 101 (control)
     - ``state == LOG`` stuck at 1 in ``entry_pop`` of ``u_trk1``'s walker,
       bank 0
     - Equivalent. Entries are pushed only from ``read_back``, two cycles
       after a read, or from a returning word that a bank takes at its
       pointer, which needs LOG, and reads are granted only in LOG. The walker leaves LOG
       only on ``log_finished``, which needs ``read_sent``, ``read_back``
       and every entry count at zero, and a reset clears them too. Outside
       LOG the queue is therefore empty, and ``entry_pop``, which also needs
       a non-zero count, is low in both designs. In the mutated netlist the
       stuck term is ANDed with exactly that count and ``!probe_valid[0]``.
   * - 104 (control)
     - ``changed`` stuck at 1 in ``merge_active & changed`` of bank 1 in
       ``u_trk1``
     - Equivalent, as for partition mutant 13. A row probe with no closing
       count also writes back its row, whose closing counts are already
       zero and whose lines are unchanged.
