Release 1.0
===========

Run: ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 84d29fc, with an empty
build folder, at the flow's 8 threads and 7 threads for each of the two sign-off runs side by
side. The clone stood where the sign-off command compares the locked limits. The run took 26
minutes from synthesis to the last project check (00:29:59 to 00:55:49 UTC on 2026-12-23).
Commit 84d29fc holds the closure work (``2026-12-23-closure.rst``), the ECO's views, the ECO
record and the README as released. The commits after it change documents and records only.

Verdicts
--------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 47 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS useq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  lock         1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       3 of 3 items passed, 3 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS useq_eco: 31 passed; not applicable: antenna, rebuilt, levels

   PASS: scan shift through 8 chains, 4402 flops
   PASS: four-state run of core_reset
   pass: every port register within 10.0 um of its pin, or of the nearest point clear of a macro
   PASS views: 1756 delay tables, 39887 points, in the order slow > typical > fast
   PASS: project checks
   ECO equivalence passed
   vt_slvt_pct 15.46
   PASS views: 1756 delay tables, 39887 points, in the order slow > typical > fast

Both reports say ``release: true``. The lock check compared the limits, outline goal included,
and the record check compared 20 figures of the base and 21 of the ECO with ``runs/signoff.csv``
within its 2%. ``signoff/pending`` is empty. The last two lines are the ECO's Vt share and the
check of the ECO's own views.

Build outputs compared
----------------------

Against the build of ``make signoff SIGNOFF_FLAGS=--record`` of 8bcbeaf and that of ``make
signoff`` of 7d34d87 (the layouts of 126f48c as signed off before), with ``cmp``:

.. list-table::
   :header-rows: 1

   * - Output
     - Result
   * - Synthesized netlist, base final DEF, netlist and SPEF
     - the same bytes as both
   * - ECO DEF and netlist
     - the same bytes as both
   * - Base views and ECO views: LEF, netlist, Liberty and SPEF per corner, SDC per mode
     - the same bytes as the build of 8bcbeaf (the ECO views are new with it)
   * - Base and ECO GDS, and the GDS in both view sets
     - differ in their time stamps only; KLayout's layout diff finds the same geometry

Figures of the README
---------------------

Every figure of the README's table was read again from this run: the setup and hold slacks, the
port and reset bounds, the port skew and clock skew, latency and slew from the ``clocks`` check,
power, static drop, wire, die area and utilization, DRC and LVS, coverage and mutants, and the
bench figures from the two reports. The port register distances, the clock script's skew and port
spread, the SRAM clock leads and slews on both extractions, the Vt share, the project's drop
estimate, the floorplan check's 65 items and the M7 reservation came from the project checks'
output of this run. All match the table. Utilization, which the table gave as 49.6%, reads
49.66% and is now given as 49.7%. The SLVT leakage share comes from this run's power table
(``runs/trials/slvt-share/leak_by_vt.py``: SLVT 0.4455 of 1.8517 mW at SS).

Hold gap
--------

``make hold-gap`` ran on this build after the sign-off runs (it reads their slacks) and matches
the figures in the README:

::

   SRAM inputs: 2656 pins
     flow minus sign-off: least -14.1 ps, median 4.5 ps, 95th percentile 10.2 ps, most 17.1 ps
     least sign-off slack 41.9 ps at u_store.g_patch[1].u_patch.u_macro/wd_in[234] (flow 47.3 ps)
   other endpoints: 8981 pins
     least sign-off slack 14.0 ps at u_decq.g_entry[1].packet_q[65]$_DFF_P_/SI (flow 17.7 ps)
     2834 pins under 30 ps at sign-off, largest gap among them 9.9 ps at u_decq.g_entry[1].packet_q[82]$_DFF_P_/D

Not checked
-----------

The project's clock script, port register check and drop estimate ran on the base only. The ECO
database is the base cell for cell, and sign-off ran its own clock, port skew and drop checks on
it. No sign-off ran with ``--seed`` for other DRC windows or mutants.
