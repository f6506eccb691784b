Tracker partition
=================

``dlt_tracker`` serves one slice. It is hardened once and placed four times
(``u_trk0`` to ``u_trk3``). Every signal between the partition and the spine
is launched by a flop at the pin and captured by a flop at the pin on both
sides. The slice ports pass through the top's port buffers unregistered.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, pin at the partition centre
   * - ``rst_n``
     - in
     - Core reset, active low, already synchronous to ``clk`` (driven by a
       top flop). The partition registers it twice more before use.
   * - ``scan_en``, ``test_mode``
     - in
     - Scan controls
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - in, out
     - Five scan chains, outputs tied low until stitched
   * - ``ev_valid[3:0]``, ``ev_ready[3:0]``, ``ev_data[203:0]``
     - in, out, in
     - Bank event ports, as the slice ports of the block
   * - ``cr_valid``, ``cr_ready``, ``cr_data[14:0]``
     - out, in, out
     - Clean requests, as the slice port of the block
   * - ``pg_valid``, ``pg_page[35:0]``, ``pg_parity``
     - out
     - One page of a first-dirtying event a cycle at most, with its parity
   * - ``pg_credit``
     - in
     - One pulse returns one page credit. The partition holds five credits
       after reset and spends one for each page.
   * - ``ep_flip``
     - in
     - One-cycle pulse: apply the new parity
   * - ``ep_parity``
     - in
     - Parity of the current epoch, valid with ``ep_flip`` and held after it
   * - ``wk_start``
     - in
     - One-cycle pulse, four cycles after ``ep_flip``: walk the closing epoch
   * - ``wk_busy``
     - out
     - High from the cycle after ``ep_flip`` is captured until the walk has
       ended
   * - ``wk_overflow``
     - out
     - The last walk's epoch overflowed its log (held until the next flip)
   * - ``ev_idle``
     - out
     - No accepted event waits or is in a bank pipeline, and the page queue
       is empty
   * - ``init_busy``
     - out
     - The state and count memories are being zeroed after reset

Epoch flip timing
-----------------

The top registers an accepted flip in its epoch register at edge ``T``. A
spine register launches ``ep_flip`` at edge ``T+1``. The partition captures it
in its input register at edge ``T+2`` and loads every bank's parity register
at edge ``T+3``. Every operation that merges from cycle ``T+3`` on uses the
new parity. The same number of stages is used for all four partitions, so all
16 banks change in the same cycle.
