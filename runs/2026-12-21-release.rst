Release run from a clean clone
==============================

Run: ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 1a1ec34, with an empty
build folder, at the flow's default of 8 threads and 7 threads for each sign-off run, the two
side by side. The clone stood where the sign-off command could compare the locked limits. It
took 57 minutes from synthesis to the last project check.

Why
---

The signed-off layouts of commit 0904837 were built step by step in one working build folder,
and each stage was redone when its inputs changed. This run asks whether the committed files
alone give the same databases and the same verdicts, under the release bars, with nothing on
the pending list.

Results
-------

The flow rebuilt byte for byte the same routed DEF and final netlist of the base, and the same
DEF and netlist of the ECO, as the signed-off build (compared with ``cmp``). The hand-off views
(LEF, Liberty and SPEF per corner, netlist, SDC per mode) are the same files too, and the base
and ECO GDS files differ only in their time stamps (KLayout's layout diff finds the same
geometry). The ECO round again touched no instance.

::

   SIGNOFF PASS useq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS useq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS: project checks
   ECO equivalence passed
   vt_slvt_pct 12.44

Both reports say ``release: true``. The lock check compared the limits in both runs, and the
record check compared 20 figures of the base and 21 of the ECO with ``runs/signoff.csv``
within its 2%, so the file was not written again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 1,111.1 ps
     - ECO, 1,066.7 ps
   * - Setup slack at SS
     - +118.4 ps
     - +74.0 ps
   * - Hold slack at FF, both modes
     - +11.6 ps
     - +11.6 ps
   * - Core clock skew, port skew
     - 45.9 ps, 20.9 ps
     - 45.9 ps, 20.9 ps
   * - Static IR drop, worst rail
     - 0.77%
     - 0.79%
   * - Power on the workload
     - 86.1 mW
     - 87.4 mW
   * - Mutants caught, all modules and control
     - 93.3%, 90.0%
     - 93.3%, 90.0%
   * - Lines and branches covered
     - 100%, 98.6%
     - 100%, 98.6%

Not checked
-----------

- The project's own checks ran once, on the base layout, as ``make signoff`` runs them; the
  ECO layout is the same DEF.
- Power and IR drop still rest on the SRAMs' typical-only view and the specification's macro
  powers, and are estimates.
