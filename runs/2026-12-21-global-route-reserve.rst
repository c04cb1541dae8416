Global route reserve against the overflow (not adopted)
=======================================================

Runs: the flow's global route stage alone, with its repairs, on the clock tree database of the
signed-off base (flow inputs of commit 4c2622c, the same tree as commit 0904837), with the
routing reserve set before the stage in its own hook: the flow's reserve at 8 threads, which
gave the signed-off run's figures again, and three others at 4 threads, side by side. Also
the router alone, without timing, on the same database, routing at one reserve and counting the
result against another. Nothing went on to detailed routing, and nothing was signed off.

Why
---

Detailed routing starts from global routes that exceed the derated capacity by 576 tracks on
548 gcell edges (648 on 614 after the first route), though it finishes clean. The platform keeps
25% of every layer from M2 to M7 for detailed routing. The router works the overflow down only
while some edge is short of real tracks, and stops after six rounds, so the figure is what is
left above the reserve. Besides the count, the router reports the share of the die above what
detailed routing can fill, a separate estimate. We asked whether the reserve, rather than the
placement, sets the count.

Results
-------

.. list-table::
   :header-rows: 1

   * - Reserve
     - Overflow, first route, tracks (edges)
     - After the repairs
     - Die above what detailed routing can fill
     - Tightest place
     - Wire (mm)
   * - 25% on M2 to M7 (the flow's)
     - 648 (614)
     - 576 (548)
     - 1.4%
     - 108%
     - 713.6
   * - 35% on M2 to M7
     - 7,163 (6,438)
     - 5,643 (5,202)
     - 0.1%
     - 104%
     - 735.6
   * - 25% on M2 and M3, 15% on M4 to M7
     - 79 (79)
     - 78 (78)
     - 2.5%
     - 112%
     - 707.9
   * - 40% on M2, 25% on M3, 15% on M4 to M7
     - 144 (144)
     - 122 (122)
     - 1.0%
     - 113%
     - 712.7

Each count is taken against the reserve of its own run. The router alone, without timing,
gave 338 tracks at 25%, and routed at 35% then counted against 25% it gave 729 tracks on 685
edges, with 0.1% of the die above what detailed routing can fill against 0.9%.

Outcome
-------

The count follows the reserve rather than the crowding. A thinner reserve above M3 cuts it
eightfold while the share of the die above what detailed routing can fill rises from 1.4% to
2.5%, and a thicker one spreads the routes (0.1%) but leaves more over the flow's own 25%, since
the detours add 22 mm of wire. No reserve brings both to zero, so the flow keeps the platform's
25%, and the overflow stays listed in the README with its cause, the line multiplexers' read
data crossing the middle band (``runs/2026-12-21-floorplan-revision.rst``).

Unchecked
---------

- None of these routes went on to detailed routing, so whether a thinner reserve would still
  route clean, or a thicker one faster, is not known.
- Timing after the stage's repairs was not read.
