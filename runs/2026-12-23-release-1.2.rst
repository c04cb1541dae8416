Release 1.2
===========

Run: ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 619d883, with an empty
build folder, at the flow's 8 threads and 7 threads for each of the two sign-off runs side by
side. The clone stood where the sign-off command compares the locked limits. The run took 27
minutes from synthesis to the last project check (13:37:22 to 14:03:55 UTC on 2026-12-23).
Commit 619d883 is release 1.1 with the equivalence step of the test command in two proofs
(a9d92a0: the synthesis script also writes the words file and the stages, and the
equivalence scripts under ``tools/``) and the records and README that describe it
(``2026-12-23-equivalence.rst``).

Verdicts
--------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1228 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       8 of 8 items passed, 34 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS useq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  lock         1 of 1 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1239 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       3 of 3 items passed, 2 s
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
``signoff/pending`` is empty. The faults check's note counts 91 built files over 1 MB left out of
its copies, against 77 in the release run of release 1.1; the stages that synthesis now writes
are the difference.

``make signoff`` does not run ``make equiv``; the test command does. ``.ci/run`` on a fresh clone
of a9d92a0, whose build inputs are those of this commit, passed all six steps
(``2026-12-23-equivalence.rst``), and so did ``.ci/run`` on a fresh clone of bf2ec47, the commit
that records this run, with an empty ``HOME`` (14:08:17 to 14:16:24 UTC)::

   ci: signoff passed in 386 s
   ci: place passed in 33 s
   ci: flow_checks passed in 14 s
   ci: equiv passed in 7 s
   ci: signoff_early passed in 47 s
   ci: vt_share passed in 0 s
   ci: 6 passed, 0 failed

Build outputs compared
----------------------

Against the build of the release run of release 1.1 (commit fd95a2c), with ``cmp``:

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
   * - Base and ECO GDS, and the views' copies of them
     - differ in their bytes; KLayout's layout diff finds the same geometry in the base and the
       ECO GDS

The two sign-off reports of each level were compared item by item: they differ in run times,
folder names, the GDS hashes, the order of the ECO's two planted faults and the note above, and
in nothing else. The figures of the README, the integration notes and the release notes are
therefore those of release 1.1; they were not read again one by one.
