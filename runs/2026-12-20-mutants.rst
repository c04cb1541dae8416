Mutants: better tests after the first draw
==========================================

Run: ``signoff run signoff/useq.toml --only mutants -j 4`` on the first complete bench, then
the whole base sign-off after the bench was extended (same draw, seed unchanged).

The first draw caught 19 of 30 mutants over all modules (at least 26 needed) and 13 of 20 in
control logic (at least 14). The survivors pointed at stimulus that never reached parts of the
design: one term of the entry PLA, single match slots (a target register's clock gate, one
target bit, the write decode of one slot), an override write decode that a match write could
also trigger, a parity log address bit, one staging-line word enable, and the hold path of a
fetch stalled for credits. The bench now exercises every PLA term with its full entry address,
writes every bit of all 48 match slots and all 32 overrides in both values and redirects
through every slot, probes every line address bit for parity errors in both window positions,
loads a line after a partial word sequence, and sweeps the AXI reset across every cycle of a
request in the core. No check was relaxed, and no RTL was changed.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - All modules (bar 85%)
     - 19 of 30, 63%
     - 27 of 30, 90%
   * - Control logic (bar 70%)
     - 13 of 20, 65%
     - 18 of 20, 90%
   * - Twelve runs in Verilator
     - about 5 s
     - about 10 s

Five mutants still survive. Each was reasoned about, and none was proved:

- ``u_decq.dec_ready_q`` losing its reset looks equivalent: the reset pin gates ``dec_ready``
  at the port, and ``RUN`` is 0 after a reset until software sets it, so the register reloads
  from defined state before its value can reach the port.
- The patch check of the queue-entry candidate with its space bit stuck (``useq_patch_check``
  line 41) and bit 4 of the held fetch address while a fetch waits for credits (``useq_nxt``
  line 316) left every window, size, cycle and AXI transfer unchanged under all the stimuli
  above. They may be covered by a second path in the next-address unit; that was not shown.
- The core's view of the AXI reset stuck inactive (``u_axi_reset_in_core``) and the drop flag
  of the register block (``useq_csr_core`` line 153) showed no difference under the reset
  sweep. The core answers a taken request within a few fixed cycles, so a dropped response
  leaves nothing visible at the design's store latency.
