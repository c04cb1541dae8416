SRAM clock trim aimed at sign-off's reading
===========================================

Runs: on commit 126f48c, the flow from the routed global route of the flow inputs of b88e118
(the reference run of ``runs/2026-12-22-overflow-levers.rst``, same content) through detailed
routing at 8 threads, then ``make signoff SIGNOFF_FLAGS=--record`` on that build (flow at 8
threads, each sign-off run at 7; 27 minutes), then ``make hold-gap`` on it. The build stood
outside the project's home, so sign-off's lock check was not applicable there; then ``make
signoff SIGNOFF_FLAGS=--release`` in a clean clone, which covers it.

Why
---

The trim after detailed routing aimed each SRAM clock branch at a lead of 50 ps over the
registers that drive the macro's inputs, on the flow's extraction, and left alone every branch
within 10 ps of that. On the layouts of b88e118 it left patch RAM 0 at 44.0 ps and bank 6 at
42.3 ps, and trimmed bank 5 to 46.5 ps; sign-off's parasitics of the slow corner read those
three at 35.7, 36.6 and 36.7 ps, 6 to 10 ps lower, 6 ps above the clock check's floor of 30 ps
and 13 to 14 ps short of the plan's 50 ps (``runs/2026-12-22-placement-routability.rst``).
Sign-off's extraction reads long clock wires slower than the flow's (``runs/2026-12-21-hold-gap.rst``).

Change
------

``flow/scripts/sram_clock_trim.tcl`` aims at 55 ps and trims every branch outside 50 to 60 ps
(was 50 ps, 40 to 60). No other input changed. The trim's first pass found all ten branches
outside the window and gave them new heads and tails; its second found all inside:

.. list-table::
   :header-rows: 1

   * - Lead, ps
     - Bank 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - Patch 0
     - Patch 1
   * - Flow's extraction, before
     - 50.0
     - 47.1
     - 49.6
     - 48.7
     - 47.0
     - 46.5
     - 42.3
     - 48.5
     - 44.0
     - 47.7
   * - Sign-off's parasitics, before
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - 36.7
     - 36.6
     - not kept
     - 35.7
     - 40.7
   * - Flow's extraction, after
     - 55.2
     - 55.6
     - 54.2
     - 52.5
     - 56.0
     - 56.6
     - 56.2
     - 54.5
     - 52.6
     - 52.6
   * - Sign-off's parasitics, after
     - 52.1
     - 54.9
     - 50.1
     - 47.7
     - 50.2
     - 47.2
     - 50.8
     - 45.8
     - 44.0
     - 46.6

The flow's rows are the trim's last pass (the clock check reads them within 0.3 ps). Of the
earlier leads on sign-off's parasitics the records kept those of the three lowest and patch
RAM 1; the rest lay between them and 47.0 ps. After the change the two extractions differ by
0.7 to 9.4 ps, most at bank 5 (9.4), bank 7 (8.7) and patch RAM 0 (8.6).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS useq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   figures: [...] cell_area_um2=4436.8 wire_length_um=6.4982e+05 power_mw=86.6 period_ns=1.1111 setup_slack_ns=0.13267 hold_slack_ns=0.013975 [...]
   SIGNOFF PASS useq_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   figures: [...] power_mw=87.865 period_ns=1.0667 setup_slack_ns=0.088275 hold_slack_ns=0.013975 [...] eco_touched_pct=0
   PASS: project checks
   ECO equivalence passed

Against the layouts of b88e118: setup at SS +132.7 ps (was +132.5), +88.3 ps at the ECO period
(was +88.1), hold at FF +14.0 ps in both modes (was +13.9), now at the scan input of a queue
entry (``u_decq.g_entry[1].packet_q[65]``), hold in shift mode at SS +33.3 ps; core clock skew
35.7 ps at sign-off with 339.9 ps of latency, clock slew 34.0 ps, port register skew 14.8 ps;
SRAM clock pin slews 22.5 to 41.1 ps at the typical corner (were up to 48.1); SLVT 15.46% of
the cells; wire 649.8 mm; power 86.6 and 87.9 mW; static drop 0.67%. The clock check on the
flow's extraction read core clock skew 31.7 ps and port registers within 14.9 ps of their
mean; on sign-off's parasitics, skew 35.8 ps and port registers within 14.6 ps.

``make hold-gap`` on this run: SRAM inputs keep 41.9 ps of hold or more at sign-off (was 40.1),
with gaps between the extractions of up to 17.1 ps; other endpoints under 30 ps at sign-off
read at most 9.9 ps below the flow, and the least, 14.0 ps, is 3.7 ps below it.

Release run of commit 05e953c
-----------------------------

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 05e953c (126f48c with the
figures above recorded in ``runs/signoff.csv``) and an empty build folder, standing where the
sign-off command compares the locked limits, at the flow's 8 threads and 7 for each sign-off
run; 26 minutes from synthesis to the last project check.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS useq: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS useq_eco: 31 passed; not applicable: antenna, rebuilt, levels
   PASS: project checks
   ECO equivalence passed

Both reports say ``release: true``. The routed DEF files and netlist of the base, the base's
SPEF, the ECO's DEF, and the LEF and slow Liberty views are byte for byte those of the run
above (``cmp``); other files were not compared.

CI (``.ci/run`` with an empty ``HOME``, in a fresh clone of commit 687af23, the records of this
run included) passed all six of its steps in 446 s.

Unchecked
---------

- Patch RAM 0 still reads 8.6 ps lower at sign-off than in the flow, and its lead there, 44.0
  ps, is the lowest of the ten. The trim cannot see sign-off's extraction; its aim carries the
  gap measured on one layout.
- The trim tries every head threshold voltage and tail size at once and keeps the nearest; a
  window of 10 ps could still leave a branch 5 ps from an edge after a change elsewhere.
