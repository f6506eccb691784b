Mutant reasons of release 1.2
=============================

The mutants below were drawn on the RTL of release 1.2 (commit eb497d9,
run r26).

Default draw, partition
-----------------------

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
   * - 95 (control)
     - ``push_first`` stuck at 1 in ``first_here`` of page queue entry 7
     - Not reachable from the block's ports, so it survives the block bench
       at a release, when the partition's own bench does not count. Entry 7
       then loads the staged page in every cycle in which the write pointer
       is at 7 without a push, and it holds a queued page then only when the
       queue holds all 16 entries. The room flag keeps four places, and a
       granted event is pushed 6 cycles later, so 16 entries need about 7
       cycles without a pop. The top's round-robin merge returns a credit to
       a waiting stream at least every 4 cycles, and the queue peaks at 14
       entries in ``pageflood``. The partition's own bench, which holds
       ``pg_credit`` low, catches it in ``pagefill``.
   * - 104 (control)
     - ``line_changed`` stuck at 1 in ``changed`` of bank 2
     - Equivalent, as for 13: an unchanged row is written back.

Two survivors of the earlier draws are now caught by ``fullslots``, whose
last step overflows the log in an epoch of parity 1 and fills every line of
set 0 in each bank: 3 (the count memory's write enable of bank 0 stuck at 0)
and 22 (bit 6 of ``read_count`` of bank 1 stuck at 1).

Default draw, top
-----------------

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

Further draws
-------------

Three further draws (``signoff run --only mutants --seed N``) ran before and
after the tests that answer them. Each figure is caught of 30, and of 20 in
control logic. Mutants that ``signoff`` proved equivalent are replaced in the
draw.

=====  =========  ===============  ===============
Seed   Level      Before           After
=====  =========  ===============  ===============
11     partition  27, 18           29, 19
11     top        24, 18 (fails)   24, 19 (fails)
12     partition  25, 19 (fails)   26, 19
12     top        25, 18 (fails)   28, 19
13     partition  24, 19 (fails)   26, 19
13     top        24, 18 (fails)   28, 18
=====  =========  ===============  ===============

The top's draw of seed 11 stays below the bar of 26: its six survivors in
all logic are equivalent at the ports or change only what the specification
leaves free, as the table below gives.

Draw of seed 11
---------------

Partition: 27 of 30 and 18 of 20 before the tests below, top: 24 of 30 and
18 of 20 (the top's draw failed the 85% bar). Three survivors are now caught:

* Partition 17 (``closing`` inverted in ``effect_decrement_next`` of bank 2)
  is caught by the walk-close program in the ``walkskip`` run. In the
  mutated netlist the changed term is the clean term for line code 2 (dirty
  in parity 1), which reduces to ``next_parity``. A clean or invalidate of a
  parity-1 line in an epoch of parity 0 then leaves the line dirty, and the
  walk requests a line that was cleaned after the flip: "slice 0 sent 104
  requests for lines met after the flip, at most 33".
* Partition 27 (``probe_valid`` ignored in ``walk_end``) is caught by the same
  program. The walker goes idle while bank 0's last log probe still waits for
  a slot, so ``WALK_BUSY`` reads 0 for slice 0 before its last clean request.
* Partition 94 (``slot_count == 2'd3`` stuck at 1 in ``take_probe``) and top
  109 (``event_ok`` stuck at 1 in ``take_probe``) are caught by ``slotshare``
  (run after ``prevpage``), which times a walk of 48 logged lines in every
  bank with every event port offering and with none.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Number
     - Mutant
     - Reason
   * - P2
     - Enable of the parity-0 log's write-side clock gate stuck at 1
     - Equivalent. The gate clocks only the write address and data
       registers. The address register feeds only ``write_valid[0] ?
       address : read_address`` and the data register only the write port,
       which writes under ``write_valid[0]``. ``write_valid[0]`` loads at
       every edge the same term that drives the gate's enable, so whenever
       the memory uses the registers both designs loaded them at the edge
       before. The extra loads change the memory's pins only while it does
       not write.
   * - P97 (control)
     - Reset of the walker's ``hit_b`` lost
     - Equivalent for every reset that the interface allows. ``hit_b``
       loads ``clean_hit[1] | clean_hit[3]`` at every edge, and those
       registers share its reset, so the two designs differ only in the
       first cycle of a reset. The queue's pointers and count clear at the
       next edge, and ``cr_valid`` is held low in reset, so nothing reaches
       a port. A 40 ns ``rst_n`` gives at least 44 cycles.
   * - T0
     - ``issue_probe`` stuck at 0 in ``issue_probe & !issue_op[0]`` in
       ``effect_code_next`` of ``u_trk3`` bank 1
     - Equivalent. In the mutated netlist the mutated term is ANDed with
       ``2'h3 == (next_parity ? 2'h1 : 2'h2)``, which is constant 0 (the
       probe term for line code 3, which never occurs).
   * - T2
     - ``test_en`` stuck at 0 at the clock gate of page queue entry 12 in
       ``u_trk2``
     - Shows only with ``scan_en`` or ``test_mode`` high. With
       ``test_mode`` high inside a core reset the queue is cleared before
       entry 12 is read again. With either high while the core runs, the
       unmutated design overwrites a queued page, a behaviour that the
       specification leaves undefined because the block is then in test.
       ``signoff`` sets such a mutant aside on a smaller design.
   * - T9
     - ``ce`` of ``u_trk1``'s parity-1 log memory stuck at 1
     - Equivalent. Writes are unchanged, and the extra reads change only
       the memory's output. The walker takes ``read_word`` only two cycles
       after a read that it enabled, which reads the same address in both
       designs, and the walk stays in its log state through those cycles.
   * - T22
     - Bit 1 of ``slot_count`` inverted on its hold path in ``u_trk3`` bank 0
     - Not equivalent, and no test from the specification can catch it.
       The count still takes every value once in four slots, so a waiting
       probe still wins one slot in four, but a different one. With every
       port busy the bank's clean requests come every 8 cycles in both
       designs, 4 cycles apart. The specification does not fix which slot
       of the four goes to the probe.
   * - T25
     - Bit 43 of the write data of Bloom memory ``u_ram_p0_h2`` stuck at 0
     - Equivalent. The mutated net drives nothing: it is the data bit 43 of
       the write port that the memory model makes for lane 0, whose enable
       covers bit 0 only, as for the default draw's top mutant 22. A lane
       that really sticks is caught by ``filterlanes`` (run after
       ``apberr``), which sets and queries all 64 lanes of the eight filter
       memories.
   * - T27
     - ``rst_n`` ignored where ``u_bloom.clear_copy`` is set
     - Equivalent. With the reset asserted an earlier assignment already
       sets ``clear_copy``, and with it released the term is 1 in both
       designs. ``resetfilter`` (run after ``apberr``) tests the filters
       after a core reset and fails on a filter copy that is not reset.
   * - T98 (control)
     - ``line_changed`` stuck at 1 in ``changed`` of ``u_trk3`` bank 3
     - Equivalent, as for the default draw's partition 13: an unchanged row
       is written back with its own contents.

Draw of seed 12
---------------

Partition: 25 of 30 and 19 of 20 before the tests below; top: 25 of 30 and
18 of 20. Both levels failed the 85% bar. Now caught:

* Partition 25 (the log's ``last_free`` stuck at 0) by ``logedge`` (run
  after ``query``), which gives every partition exactly 512 first-dirtying
  events in epoch 0 and 513 in epoch 1. The mutant keeps the 513th entry and
  sets no overflow flag, so the walk misses two lines and ``WALK_OVERFLOW``
  reads 0.
* Top 20 (bit 25 of a count memory's read data stuck at 1) by ``logedge``,
  whose banks fill all 16 ways of set 1 in parity 1. The count wraps and the
  overflow scan skips the set's lines.
* Top 17 (``closing_pages`` taken from the current parity) and top 29 (a
  page of either parity marked pending in stream 0) by ``pageflood`` (run
  after ``backtoback``), which holds a walk and then floods new pages of the
  next epoch: the walk must end during the flood, and every ``CLEAR`` of the
  closing parity must be accepted at once.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Number
     - Mutant
     - Reason
   * - P2
     - ``merge_active & changed`` stuck at 1 where ``write_enable`` is set in
       bank 0
     - Equivalent, as for the default draw's partition 13. The mutated
       netlist gives ``write_enable <= reset_n``: every write slot writes
       the write-data register, which always holds the newest copy of
       ``write_row``.
   * - P7
     - ``flip`` stuck at 1 as the condition of ``parity <= flip_parity``
     - Equivalent. ``ep_parity`` is launched with ``ep_flip`` and held
       after it, so ``flip_parity`` changes only together with ``flip``.
       The two designs differ only for one cycle inside a core reset, while
       the banks, log and walker are held in reset.
   * - P10
     - The state memory model's write under ``ce`` taken in every cycle, bank
       3
     - Equivalent. The mutant also writes the write-data register into the
       row being read in each read slot. The bank's own write slot three
       edges later restores the row, and the only read in between is the
       next operation's, two edges later, which takes the row from the
       register on a row match.
   * - P11
     - ``scan_index[1:0] == 2'(b)`` inverted in the walker's ``probe_load``
     - Not equivalent, and no test from the specification can catch it. The
       overflow walk's row probes reach the banks in another order and the
       walk cleans the same lines, but takes longer: 9,307 cycles against
       7,723 in ``logedge``. The specification gives the length of an
       overflow walk only as an estimate.
   * - P100 (control)
     - ``closing_set != '0`` stuck at 1 in ``changed`` of bank 3
     - Equivalent, as for the default draw's partition 13. A row probe with
       no closing count writes back its row, whose closing counts are
       already zero.
   * - T1
     - Clock inverted at the gate of entry 6 of ``u_trk3``'s clean-request
       queue
     - Equivalent. The entry then loads on the falling edge from
       register-driven inputs that are the same at both edges. It is popped
       only when the queue holds more than one entry, and a push into the
       entry at the read pointer needs an empty queue.
   * - T12
     - ``state == IDLE`` stuck at 1 for the APB slave's ``request_code``
     - Equivalent. The mutant changes only when ``request_code`` and
       ``request_write`` load, not the request toggle. The core takes them
       once for each toggle, about 3 ns after the ``pclk`` edge, and in the
       later states the slave reloads the access that the bus still holds.
   * - T97 (control)
     - ``event_ok`` stuck at 0 in ``take_probe`` of ``u_trk1`` bank 2
     - The slot share, answered by ``slotshare``.
   * - T102 (control)
     - ``closing_set != '0`` stuck at 1 in ``changed`` of ``u_trk0`` bank 3
     - Equivalent, as for P100.

The equivalences of P2, P7, P10 and P100, and of T1, T12 and T102, were also
checked by comparing the ports of the mutated and the plain design in every
cycle of every run of the bench: no difference.

Draw of seed 13
---------------

Partition: 24 of 30 and 19 of 20 before the tests below; top: 24 of 30 and
18 of 20. Both levels failed the 85% bar. Now caught:

* Partition 19 (the ingress queue's ``last_free`` inverted) by
  ``ingressburst`` (run after ``prevpage``): every port, starting empty,
  must take the first 16 events of a burst in 16 consecutive cycles. The
  mutant drops ready after every push without a pop, which still matches the
  bank's drain rate in ``workload``.
* Partition 24 (bit 4 of ``read_count`` stuck at 1) by ``fullsetscan`` (run
  after ``prevpage``), whose set 0 gets all 16 ways dirty in an epoch of
  parity 0 before an overflow walk. The count goes from 15 to 0, and the
  scan skips the set.
* Top 8 (bit 23 of a count memory's read data inverted) by ``countscan``
  (run after ``apberr``), an overflow walk of parity 1 over a set whose
  count is read from the memory at every dirtying.
* Top 5 (bit 1 of a page queue's ``credits`` stuck at 0) by ``pagerate``
  (run after ``apberr``): each slice alone must take at least 0.9
  first-dirtying events a cycle while its four ports offer, since one
  stream alone inserts a page every cycle.
* Top 24 (``event_ok`` stuck at 1) and top 27 (``slot_count == 2'd3``
  inverted) are the slot share, caught by ``slotshare``; the draw ran before
  that run was added.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Number
     - Mutant
     - Reason
   * - P8
     - Clock inverted at the gate of page queue entry 4
     - Equivalent. The entry then loads half a cycle early from
       register-driven inputs. Its early value could show only if the entry
       were written in the cycle in which it is popped as the head, which
       needs more pushes than the queue's room allows.
   * - P10
     - State memory's write under ``ce`` taken in every cycle, bank 2
     - Equivalent, as for seed 12's P10.
   * - P21
     - Bit 4 of ``init_row`` inverted in bank 1's memory address
     - Equivalent. The zeroing after reset writes every row once in another
       order, with zero data, and no read is used while ``init_busy`` is
       high.
   * - P22
     - ``parity`` stuck at 1 in ``flush_here`` of the parity-0 log
     - Equivalent. The flush at a flip from 0 to 1 is unchanged. At a flip
       from 1 to 0 the mutant writes one extra word into the parity-0 log,
       which the new epoch's entries overwrite, the real word taking
       priority in the same cycle, before the parity-0 walk reads it.
   * - P106 (control)
     - ``write_enable`` stuck at 1 in bank 2
     - Equivalent, as for the default draw's partition 13. Every write slot
       writes the write-data register, which equals the memory row at
       ``write_row`` after initialisation.
   * - T12
     - ``position[9]`` stuck at 0 in the log's ``pending_next`` of
       ``u_trk2``
     - Equivalent. ``position[9]`` is set only at exactly 512, whose bit 0
       is 0, and both arms then give the first entry.
   * - T18
     - Stage 1 of the core's request synchronizer not reset
     - Equivalent for every reset of at least 40 ns, as the interface asks.
       Stage 1 follows ``request_toggle``, which the APB half's reset holds
       at 0 before the core half leaves reset.
   * - T93 (control)
     - ``read_slot`` stuck at 0 in ``ram_we`` of ``u_trk1`` bank 1
     - Equivalent. ``write_enable`` is high only in the cycle after a read
       slot, which is never a read slot, so the memory's pins are the same
       in every cycle.
   * - T101 (control)
     - The APB slave's ``IDLE`` case match stuck at 1 in ``answer``
     - Not equivalent. After a local or refused access the slave holds
       ``apb_pready`` and ``apb_pslverr`` one cycle longer, outside any
       access phase, and ``apb_prdata`` is not zero while ``apb_pready`` is
       low. An APB3 master never samples them there, and the interface
       note does not define them outside an access, so no test can be
       written from it.
