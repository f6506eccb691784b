Surviving mutants
=================

``signoff`` draws 30 mutants from each level's RTL and 20 more from its
control logic, and runs the testbench on each. A mutant survives when every
run still passes. We answer each survivor with a better test, and keep here
the ones for which no test can exist because the mutant is equivalent to the
design at its ports. The RTL is frozen, so none is removed by a design
change. The draw depends on the RTL only, so the same mutants come back in
every run.

Each reason below was worked out on the RTL and on the mutated netlist that
``signoff`` writes (``mutants/mutated.v``), and the tests named were run with
the mutant in place.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Number
     - Mutant
     - Reason
   * - 13
     - ``decrement != '0`` stuck at 1 in ``line_changed`` of bank 3
     - Equivalent. The only effect is a write of an unchanged row after a
       merge that changed nothing. The write-data register equals the memory
       row at ``write_row`` after every merge, so the extra write stores the
       row's own contents, in a write slot after the next operation's read
       was captured. ``write_enable`` drives nothing else.
   * - 19
     - Bit 3 of the candidate ``field + 5'd1`` stuck at 0 in ``new_count``
       of bank 1
     - Equivalent. The mutated mux is the candidate for line code 3, which
       never occurs: initialization writes zero to every row, and a merge
       writes only codes 0, 1 and 2 or the old code. ``fullslots`` runs this
       path and passes with the mutant in place.
   * - 104 (control)
     - ``line_changed`` stuck at 1 in ``changed`` of bank 2
     - Equivalent, as for 13: an unchanged row is written back.

Two survivors of the earlier draws are now caught by ``fullslots``, whose
last step overflows the log in an epoch of parity 1 and fills every line of
set 0 in each bank: 3 (the count memory's write enable of bank 0 stuck at 0)
and 22 (bit 6 of ``read_count`` of bank 1 stuck at 1).

Top
---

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
       value at both edges, and ``scan_mask`` is read only through
       ``scan_hit`` in the next cycle, a write slot in which no merge can
       load it again.
   * - 10
     - ``trk_wk_start`` stuck at 1 in ``u_port0``
     - Equivalent. The walker moves from ARMED to SEAL at the second cycle
       after a flip instead of the fifth. ``sealed`` is low from the first to
       the fourth cycle in both designs, so both leave SEAL at the sixth, and
       ARMED and SEAL drive the same ``wk_busy``. The same reason stands
       behind the walker branch that coverage excludes.
   * - 18
     - Bit 30 of the count memory's read data inverted in bank 1 of
       ``u_trk1``
     - Equivalent. Bit 30 is padding: the bank keeps bits 25:16 and 9:0, and
       in the mutated netlist bit 30 feeds only its own hold mux.
   * - 22
     - A lane of the Bloom ``bit_value`` write port inverted
     - Equivalent. In the mutated netlist the mutated net drives nothing: it
       is a disabled lane of the write port for ``bit_value[0][0]``, and the
       flop takes the unmutated net.
   * - 99 (control)
     - ``changed`` stuck at 1 in ``merge_active & changed`` of bank 1 in
       ``u_trk1``
     - Equivalent, as for partition mutant 13. A scan with no closing count
       also writes back its row, whose closing fields are already zero.
