Release 1.1
===========

Run: ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit fd95a2c, with an empty
build folder, at the flow's 8 threads and 7 threads for each of the two sign-off runs side by
side. The clone stood where the sign-off command compares the locked limits. The run took 30
minutes from synthesis to the last project check (09:26:55 to 09:56:36 UTC on 2026-12-23).
Commit fd95a2c holds the core reset order, the abstract with the reserved M7 tracks open, the
reset bound through the synchronizers' clears (``2026-12-23-core-reset-order.rst``), the
recorded figures of the new layouts and the README as released. The commits after it change
documents and records only.

Verdicts
--------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1398 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       8 of 8 items passed, 48 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS useq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  lock         1 of 1 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1400 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       3 of 3 items passed, 4 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS useq_eco: 31 passed; not applicable: antenna, rebuilt, levels

   PASS: scan shift through 8 chains, 4402 flops
   PASS: four-state run of core_reset
   pass: every port register within 10.0 um of its pin, or of the nearest point clear of a macro
   PASS views: 1756 delay tables, 35366 points, in the order slow > typical > fast
   PASS abstract: 1594 of 4782 M7 tracks reserved and free, 10232 M7 rectangles read (0 of pins)
   PASS: project checks
   ECO equivalence passed
   vt_slvt_pct 15.64
   PASS views: 1756 delay tables, 35366 points, in the order slow > typical > fast
   PASS abstract: 1594 of 4782 M7 tracks reserved and free, 10232 M7 rectangles read (0 of pins)

Both reports say ``release: true``. The lock check compared the limits, and the record check
compared 20 figures of the base and 21 of the ECO with ``runs/signoff.csv`` within its 2%.
``signoff/pending`` is empty. The faults check of the base now plants eight faults, the
whole-block M7 obstruction of the abstract among them. The last three lines are the ECO's Vt
share and the checks of the ECO's own views.

The test command
----------------

``.ci/run`` on a fresh clone of 599362e with an empty ``HOME`` passed the sign-off subset (lock,
design, bench, coverage, mutants), placement and the flow checks, and then failed in the
equivalence of the placed netlist with the RTL: the proof ended without an answer, since the
checker could not pair the registers one to one, and it left 610 registers without a partner
(the messages are in ``tools/README.rst``, Equivalence).

The 256 reference registers that it names are unreset data registers (bits of
``u_store.even_line_q`` and ``odd_line_q``, ``u_decq.input_packet_q``, ``u_nxt.condition_q``,
``u_store.word_value`` and ``word_op``), whose netlist flops keep their names. The same job at 4
threads ends the same way. The checker's other settings allowed no proof that pairs registers and
lets a flop hold the complement of its partner without a named reset, so the check stayed as it
was and failed. The cause was not found then; ``2026-12-23-equivalence.rst`` follows it up, and
since a9d92a0 the step passes. Sign-off's ``equiv`` and ``rtl`` checks passed on the synthesized and
routed netlists in the run above, and ``make eco-equiv`` passed. The test command stopped at the
failed step, so it now runs every step and fails at the end (f268fbe). Its last two steps,
run by hand in the same clone, passed: the early sign-off of the placed DEF (SIGNOFF PARTIAL,
5 checks passed, nothing failed) and the Vt share (SLVT 9.16% after placement).

Build outputs compared
----------------------

Against the build of ``make signoff SIGNOFF_FLAGS=--record`` of 020b2c7, with ``cmp``:

.. list-table::
   :header-rows: 1

   * - Output
     - Result
   * - Synthesized netlist, base final DEF, netlist and SPEF, the DEF with the routing blockages
     - the same bytes
   * - ECO DEF and netlist
     - the same bytes
   * - Base views and ECO views: LEF, netlist, Liberty and SPEF per corner, SDC per mode
     - the same bytes
   * - Base and ECO GDS
     - differ in their time stamps only; KLayout's layout diff finds the same geometry

Figures read again
------------------

Every figure in the README table, the integration notes and the release notes was read again
from this run's reports and logs, or from scripts run on its folders: setup +131.4 ps (base) and
+87.0 ps (ECO), hold +13.1 ps at FF in both modes and +30.8 ps in shift at SS, clock skew 40.2 ps,
port skew 20.7 ps, power 86.3 and 87.6 mW, static drop 0.65% and 0.66%, 62,878 um\ :sup:`2` of
die, 49.6% utilization, 100% of lines and 98.0% of branches, 28 of 30 and 18 of 20 mutants. The
reset paths on this run's database and parasitics at the slow corner, read by ``openroad`` with
the functional SDC, gave the slacks of the integration notes: 334.3, 653.5, 291.7 and 463.6 ps
at 1,111.1 ps for ``dec_ready``, the order's first register, the core domain's synchronizer of
the AXI reset and the nearest AXI-domain register, and 307.7, 609.1, 247.3 and 419.2 ps at
1,066.7 ps.
