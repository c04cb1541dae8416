Placer draws 2 and 3 through sign-off
=====================================

Runs: ``make signoff`` of commit 6fbfc3f, unchanged but for the global placer's seed
(``GLOBAL_PLACEMENT_ARGS="-routability_target_rc_metric 0.9 -random_seed 2"``, and ``3``), in two
fresh clones in the project's home, each with an empty build folder, side by side: synthesis at
8 threads, the flow and the ECO round at 7 (``PNR_THREADS=7``), the sign-off command at 3 a run
(``SIGNOFF_THREADS=3``), four sign-off runs at once. Nothing here was recorded into
``runs/signoff.csv``, and nothing was adopted: the signed-off layouts stay those of the
placer's own seed 1 (commit 126f48c).

Why
---

The placer's routability target and the SRAM clock trim's aim were each judged on one routed
draw, seed 1, and the earlier draws of seeds 2 and 3 stopped at global route
(``2026-12-22-placement-routability.rst``, ``2026-12-22-rail-via-columns.rst``). Seed 2 had left
the most overflow of the three, 489 tracks after the repairs. These runs show whether the flow
as committed closes on draws other than the one signed off.

Results
-------

Global route gave the same counts as the earlier runs of these seeds at 3 threads. Seed 1 is
the signed-off base (``make signoff`` of 7d34d87 at 8 threads, sign-off at 7).

.. list-table::
   :header-rows: 1

   * - Figure
     - Seed 1 (signed off)
     - Seed 2
     - Seed 3
   * - Sign-off verdict, base / ECO
     - PASS (30) / PASS (31)
     - every check but ``record`` passed; ``record`` failed (below)
     - PASS (30) / PASS (31)
   * - Global route overflow, tracks before / after the repairs
     - 276 / 134
     - 716 / 489
     - 270 / 218
   * - Router and deck violations (deck's stock markers)
     - 0 (57,902)
     - 0 (60,060)
     - 0 (59,718)
   * - Setup at SS, 1,111.1 ps (flow's final report)
     - +132.7 ps (+100.5)
     - +96.0 ps (+79.8)
     - +132.2 ps (+119.4)
   * - Setup at SS of the ECO database, 1,066.7 ps
     - +88.3 ps
     - +51.6 ps
     - +87.8 ps
   * - Hold at FF, functional and shift
     - +14.0 ps
     - +14.2 ps
     - +11.6 ps
   * - Hold at SS, shift mode
     - +33.3 ps
     - +34.1 ps
     - +24.2 ps
   * - Core clock skew, latency (sign-off)
     - 35.7 ps, 339.9 ps
     - 46.7 ps, 331.5 ps
     - 25.5 ps, 303.5 ps
   * - Port registers from the mean arrival (sign-off)
     - 14.8 ps
     - 16.0 ps
     - 12.0 ps
   * - SRAM clock leads, flow / sign-off parasitics
     - 52.5 to 56.7 / 44.0 to 54.9 ps
     - 51.7 to 61.9 / 48.4 to 59.6 ps
     - 53.4 to 57.2 / 44.7 to 54.7 ps
   * - Wire, cell area
     - 649.8 mm, 4,436.8 um\ :sup:`2`
     - 640.6 mm, 4,417.3 um\ :sup:`2`
     - 642.2 mm, 4,458.6 um\ :sup:`2`
   * - Static drop (sign-off), power
     - 0.67%, 86.6 mW
     - 0.67%, 86.3 mW
     - 0.67%, 86.4 mW
   * - SLVT share (``scripts/vt_share.py``)
     - 15.5%
     - 14.3%
     - 12.9%

Every project check of ``make signoff`` passed on both draws: the floorplan check (65 items),
port registers beside their pins, the scan shift simulation through the eight chains, the
four-state run, the clock check on the flow's extraction and on sign-off's parasitics, the
project's drop estimate (VDD / VSS 0.77 / 0.82% and 0.75 / 0.67%), the views' corner order,
the ECO netlist's equivalence with the base, and the Vt share.

Sign-off's ``record`` check compares a run's figures with those recorded from the signed-off
draw. On seed 2 it failed on one item each: setup +96.0 ps against the recorded +132.7 ps (its
tolerance 22.2 ps), and in the ECO +51.6 against +88.3 ps. Every other check of both runs
passed. On seed 3 every figure fell within its tolerance of the record. Seed 2's worst path runs
from the queue's head pointer ``u_decq.head_q[2]`` through 24 cells
into ``u_nxt.fetch_address_q[6]``, with 100 ps in one BUFx2 that a repair left driving 24 loads;
the flow's final report already read 20.7 ps less setup than on seed 1.

Finding
-------

On seed 2 the SRAM clock trim left patch RAM 0 leading its registers by 61.9 ps on the flow's
extraction (59.6 ps on sign-off's parasitics), 6.9 ps above its aim of 55 and outside the
5 ps window. The trim chooses only the Vt of the branch's head and the size and Vt of its
tail; the branch already had the slowest of them (BUFx16f head in RVT, BUFx4f tail in RVT), so
it had no later choice, and the flow notes a branch left outside its window but does not stop
on it. The lead still lies inside the clock check's 30 to 70 ps, and hold at that macro's inputs
passed. The trim is not changed here, since any change to it would rebuild the signed-off
layouts; it stays listed in the README.

Outcome
-------

The flow as committed routes clean and meets timing on three of three placer draws; two of them
sign off in full against the record of the first, and the third passes every check but the
record's comparison with the signed-off figures, with 36.7 ps less setup margin. The spread
between draws, 36.7 ps of setup and 2.6 ps of hold, is larger than several of the changes
judged on one draw before. Global route overflow after the repairs stays above zero on every
draw, from 134 to 489 tracks.

``make hold-gap`` on both layouts (against each draw's own sign-off run) found the gap that the
route stage's hold margin of 15 ps allows for, sign-off reading less hold than the flow, at
most 6.2 ps (seed 2) and 5.2 ps (seed 3) on the endpoints under 30 ps at sign-off, against 9.9
ps on seed 1, and at most 13.4 and 14.9 ps on the SRAM inputs, none of which came under 35.8 ps
at sign-off.

CI (``.ci/run`` with an empty ``HOME``, in a fresh clone of commit 0d87679, this record's first
version included) passed all six of its steps in 441 s.

Unchecked
---------

- Three draws only, at one thread count for the flow (7 here, 8 for the signed-off draw; global
  route matched the earlier 3-thread runs of the same seeds).
