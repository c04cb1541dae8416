Planted faults for the project's own checks, and whole sign-off runs with them
==============================================================================

Runs: ``signoff run signoff/useq.toml --only faults`` (and the same for ``signoff/useq_eco.toml``)
at 4 threads while the entries were written; ``make signoff`` at commit fe89978 with the first
six entries of the base; and ``make signoff`` at commit 1d01358 with all of them. Both
``make signoff`` runs used the signed-off build folder (flow inputs of commit 0904837, so no
stage was rebuilt), with 7 threads for each sign-off run, the two side by side, and the project
checks after them. The layouts are those of the earlier runs.

Why
---

Sign-off's ``faults`` check had nothing to judge (not applicable) in both configurations. Most
of the project's own checks had been seen to fail on a bad input by hand, in the runs that
introduced them; the four-state run of the RTL and the ECO's equivalence proof had not. With
``[[fault]]`` entries, every whole sign-off run plants each bad input in a copy of the project
and its build, and fails unless the check passes on the clean copy and fails, with the expected
message, on the planted one.

Entries
-------

.. list-table::
   :header-rows: 1

   * - Fault
     - Planted by
     - Check
   * - ``fast_view_with_slow_delays``
     - the slow timing view copied over the fast one
     - ``scripts/check_views.py`` (``runs/2026-12-21-views-check.rst``)
   * - ``slvt_everywhere``
     - ``tests/cases/slvt_swap.py``: every LVT and RVT cell of the routed DEF made SLVT
     - ``scripts/vt_share.py``, SLVT at most 35%
   * - ``cut_scan_chain``
     - ``tests/cases/cut_scan_chain.py``: one scan input in the middle of the final netlist tied
       low
     - ``scripts/scan_shift.sh``
   * - ``south_bank_upright``
     - ``tests/cases/flip_macro.py``: one south bank of the placed DEF turned upright
     - ``scripts/check_floorplan.tcl``, macro orientation
   * - ``m7_power_pad_on_reserved_track``
     - ``tests/cases/m7_power_pad.py``: one M7 power shape across a reserved track
     - ``scripts/check_floorplan.tcl``, M7 reservation
   * - ``port_register_far_from_pin``
     - ``tests/cases/far_port_register.py``: the decode packet's bit 2 register moved 60 um into
       the die
     - ``flow/scripts/check_port_registers.tcl``
   * - ``unreset_register_behind_dec_ready``
     - ``tests/cases/stuck_ready.patch``: ``dec_ready`` also gated by a register without reset
       that holds its unknown start value
     - ``tools/four_state.sh``, no unknown control output after reset
   * - ``eco_gate_changed`` (ECO)
     - ``tests/cases/and_to_or.py``: the first ``AND2x2`` of the round-1 netlist made an
       ``OR2x2``
     - ``make eco-equiv-netlist``, the ECO equivalence proof
   * - ``eco_slvt_everywhere`` (ECO)
     - ``tests/cases/slvt_swap.py`` on the ECO's DEF
     - ``scripts/vt_share.py``

The first try of the base entries failed two of them: the floorplan check prints its passing
items too, so the messages expected of the two floorplan faults (the item's label) were printed
on the clean copy as well. The expected messages now begin with ``FAIL:``. The faults check then
passed 6 of 6 in 106 s, 7 of 7 in 77 s once the four-state entry was added, and 2 of 2 for the
ECO in 6 s. By hand, the four-state run on the planted RTL stopped with ``unknown control
output: dec_ready=x``, and the ECO proof on the changed netlist found it not equivalent
(``tools/README.rst``, Equivalence).

Whole sign-off
--------------

At commit fe89978, with the first six entries of the base::

   PASS  faults       6 of 6 items passed, 122 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS useq: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS useq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS views: 1756 delay tables, 37844 points, in the order slow > typical > fast
   PASS: project checks

Every other check passed as before, with the same figures (setup +118.4 ps at 1,111.1 ps and
+74.0 ps at 1,066.7 ps, hold +11.6 ps at FF, 628.7 mm of wire, 86.1 and 87.4 mW), and the
record check compared 20 figures of the base with ``runs/signoff.csv``. The base sign-off run
took 43 minutes, and ``make signoff`` 44 minutes in all; it ended with exit 0 after the project
checks, the ECO equivalence and the ECO's Vt share.

At commit 1d01358, with every entry::

   PASS  faults       7 of 7 items passed, 82 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS useq: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       2 of 2 items passed, 6 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS useq_eco: 31 passed; not applicable: antenna, rebuilt, levels
   PASS views: 1756 delay tables, 37844 points, in the order slow > typical > fast
   PASS: project checks
   ECO equivalence passed

The figures are the same again, the record check compared 20 figures of the base and 21 of the
ECO with ``runs/signoff.csv``, and ``make signoff`` ended with exit 0 after 42 minutes (the base
sign-off run 41).

Not covered
-----------

- The clock check and the static drop estimate have no entry: both read the routed database
  with its parasitics, and a bad input for them would be a changed clock tree or power grid in
  that database, which no short script here writes. Each failed on a real layout instead: the clock check on bank 6
  leading its registers by 71.4 ps (``runs/2026-12-21-bank-pairs.rst``) and on the SRAM clock
  slews (``runs/2026-12-21-sram-clock-slew.rst``), the drop estimate at 2.14% beside bank 7
  (``runs/2026-12-20-final-base-signoff.rst``).
- CI's checks of the placed design (``flow/ci_checks.sh``) have no entry here; they run in CI,
  not in sign-off.
