Planted faults for the project's own checks, and a whole sign-off with them
===========================================================================

Runs: ``signoff run signoff/useq.toml --only faults`` at 4 threads while the entries were
written, then ``make signoff`` at commit fe89978 in the signed-off build folder (flow inputs of
commit 0904837, so no stage was rebuilt), with 7 threads for each sign-off run, the two side by
side, and the project checks after them. The layouts are those of the earlier runs.

Why
---

Each of the project's own checks had been seen to fail once on a bad input, by hand, and the
runs that showed it are recorded beside this file. Sign-off's ``faults`` check had nothing to
judge (not applicable). With ``[[fault]]`` entries, every whole sign-off run plants each bad
input in a copy of the project and its build, and fails unless the check passes on the clean
copy and fails, with the expected message, on the planted one.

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

The first try of the entries failed two of them: the floorplan check prints its passing items
too, so the messages expected of the two floorplan faults (the item's label) were printed on the
clean copy as well. The expected messages now begin with ``FAIL:``, and the check then passed
6 of 6 in 106 s.

Whole sign-off
--------------

::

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

Not covered
-----------

- The ECO's configuration has no ``[[fault]]`` entry: its own checks are the same Vt script,
  which the base's entry covers, and the ECO equivalence proof. That proof was seen to fail by
  hand on a round-1 netlist with one gate changed (``tools/README.rst``, Equivalence), but no
  planted fault tests it in sign-off.
- The clock check, the static drop estimate and the four-state run have no entry. Their
  failures on bad inputs were shown by hand, in the runs that introduced them.
