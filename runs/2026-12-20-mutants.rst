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

Five mutants survived that round. The second round below settles each of them.

Second round: one more kill, three proofs
-----------------------------------------

Run: ``signoff run signoff/useq.toml --only mutants -j 4`` with the same draw, after the
``patches`` run was extended, and ``tests/mutants/prove.py`` for the rest.

The patch compare of the queue-entry candidate (``useq_patch_check`` line 41) was drawn in
match slot 34 only, and the bench entered patched lines through slots 0 to 31 alone. The
``patches`` run now enters the line of every slot in one of its two rounds, and the mutant
fails at the first flow that starts on slot 34's line right after an earlier flow's end,
where it delivers store line 0x51 in place of patch line 0x10. Under a credit stall the
mutant is invisible, because the stalled entry fetch is checked again on the sequential path.

The other four cannot be told apart by any stimulus that the specification allows, and we
proved three of them equivalent with SymbiYosys on miters of the original and the mutated RTL
(``tests/mutants/README.rst`` gives the miters and the assumptions):

- The AXI reset as seen by the core stuck inactive (``u_axi_reset_in_core``) and the drop flag
  clearing one cycle early (``useq_csr_core`` line 153). A store read from AXI has a fixed
  latency of five core cycles, since AXI uses the SRAM ports only while ``RUN`` is 0 and the
  pipeline is idle, and every reset lasts at least eight core cycles. Every request taken
  before an AXI reset therefore ends while the reset is still seen in the core, and the drop
  flag never suppresses an acknowledge. Both proofs pass (PDR, 5 and 6 minutes).
- ``dec_ready_q`` without its reset (``useq_decq`` line 74). ``RUN`` clears at the first edge
  of the reset and the register loads 0 at the second, while the reset pin gates
  ``dec_ready``. The proof passes (PDR, 11 minutes). With reset pulses of one cycle, which
  the specification does not allow, it ends in a counterexample, as it should.
- Bit 4 of the fetch address held in a cycle with no candidate (``useq_nxt`` line 316). After
  such a cycle the next fetch always comes from the queue entry, so the held address reaches
  nothing that the specification defines. The one place it shows is the ``uaddr`` field of a
  slot whose valid bit is 0, which the specification leaves free. The proof compares every
  register of the next-address unit, with the held addresses only while they are in use
  (k-induction, 12 minutes). It is equivalence on the specified behaviour, not bit for bit,
  so sign-off counts the mutant as a survivor.

The drop flag in the register block guards against a slow store read that the fixed read
latency rules out. It is kept as it is, since the RTL is frozen, and it is the reason for two
of the equivalent mutants.

.. list-table::
   :header-rows: 1

   * - Draw
     - First round
     - Second round
   * - All modules (bar 85%)
     - 27 of 30, 90%
     - 28 of 30, 93.3% (11 and 29 survive, 11 proved equivalent)
   * - Control logic (bar 70%)
     - 18 of 20, 90%
     - 18 of 20, 90% (100 and 105 survive, both proved equivalent)
   * - Twelve runs in Verilator
     - about 10 s
     - about 11 s

Coverage stays at 100% of lines and 97.9% of branches. Sign-off's own prover, with its
minute, proved none of the four equivalent.
