Release runs with the planted faults
====================================

Runs: ``make signoff SIGNOFF_FLAGS=--release`` in fresh clones of commits ecf2683 and 4a607d8,
each with an empty build folder, at the flow's default of 8 threads and 7 threads for each
sign-off run, the two side by side. The clones stood where the sign-off command could compare
the locked limits.

Why
---

The release run of commit 1a1ec34 (``runs/2026-12-21-release.rst``) predates the planted faults
and the timing views' check. Those were tried only in the working build folder, which holds
files from earlier runs.

Run 1: commit ecf2683
---------------------

The flow rebuilt the same synthesized netlist, routed DEF files, final netlist, ECO DEF and
netlist, and hand-off views (Liberty per corner, the slow SPEF, LEF, SDC per mode) as the
signed-off build, byte for byte (``cmp``). The base passed; the ECO failed one planted fault::

   SIGNOFF PASS useq: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   ERROR faults       1 of 2 items passed, 19 s
           error eco_gate_changed: the command fails without the fault: make[1]: *** [mk/eco.mk:92: eco-equiv-netlist] Error 1
   SIGNOFF FAIL useq_eco (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, levels

The clean copy had no ``build/eco/frozen.v``: ``make signoff`` wrote that netlist only in the
ECO equivalence after the sign-off runs, and the working build folder had it from earlier runs.
The project checks, the ECO equivalence and the views check passed after the sign-off runs, and
the target failed on the ECO's verdict.

Fix (commit 4a607d8): ``make eco`` writes the frozen netlist of its start as part of the stage,
so that it stands before sign-off runs.

Run 2: commit 4a607d8
---------------------

``make signoff SIGNOFF_FLAGS=--release`` ended with exit 0 after 55 minutes. The flow rebuilt
byte for byte the same synthesized netlist, routed DEF files, final netlist, ECO DEF and
netlist, frozen start netlist, and every hand-off view (Liberty and SPEF per corner, LEF,
netlist, SDC per mode) as the signed-off build (``cmp``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  faults       7 of 7 items passed, 100 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS useq: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  lock         1 of 1 items passed, 0 s
   PASS  faults       2 of 2 items passed, 25 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS useq_eco: 31 passed; not applicable: antenna, rebuilt, levels
   PASS views: 1756 delay tables, 37844 points, in the order slow > typical > fast
   PASS: project checks
   ECO equivalence passed
   vt_slvt_pct 12.44

Both reports say ``release: true``. The figures are those of the signed-off build (setup
+118.4 ps at 1,111.1 ps and +74.0 ps at 1,066.7 ps, hold +11.6 ps at FF, 628.7 mm of wire,
86.1 and 87.4 mW), which the record check compared with ``runs/signoff.csv``.

Not checked
-----------

- The GDS files were not compared with the signed-off build's; the routed DEF files they are
  streamed from are the same.
