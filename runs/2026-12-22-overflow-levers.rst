Placement levers on the overflow that is left
=============================================

Runs: the flow from synthesis to global route on commit be06511 (the flow inputs of b88e118),
in four fresh clones side by side at 3 threads each, with one placement setting changed on
make's command line in each; then the unchanged flow at 3 threads as the reference. Nothing
here went on to detailed routing or sign-off, and no setting here was adopted.

Why
---

Detailed routing starts from global routes that exceed the derated capacity by 134 tracks on
133 gcell edges after the stage's repairs, against the working rule that it starts with none.
The congestion reports of the release run of d663847 put every one of them at 1 or 2 tracks
over on gcells of 0.57 um, nearly all horizontal (before the repairs M4 120 edges, M6 93, M2
52; after them 121 of the report's 126 gcells, 134 tracks), and 115 of those 126 lie in the
middle band between x = 120 and 240 um and y = 80 and 140 um, the rest near the south edge
and west of the band. The global router's own rounds halve
the overflow each time (1,052, 514, 276 tracks) and stop once no edge is short of real tracks,
so what reaches detailed routing is whatever the last round leaves. The placer's last estimate
of the most crowded 5% of gcells was still 1.4% above its target of 0.9, so a lower target, a
steeper swelling of cells in crowded bins, or padding every cell by a site might leave the
router less to do there.

Results
-------

.. list-table::
   :header-rows: 1

   * - Setting (``GLOBAL_PLACEMENT_ARGS`` unless named)
     - Overflow, tracks, before / after the repairs
     - Tightest area of the first route
     - Wire at global route
   * - Adopted: ``-routability_target_rc_metric 0.9`` (reference)
     - 276 / 134
     - 102%, 0.0% of the die above 100%
     - 730.2 mm
   * - Target 0.85
     - 345 / 250
     - 104%, 0.1%
     - 755.9 mm
   * - Target 0.8
     - 407 / 310
     - 104%, 0.1%
     - 797.3 mm
   * - Target 0.9, ``-routability_inflation_ratio_coef 3`` (steeper swelling)
     - 403 / 389
     - 103%, 0.0%
     - 751.1 mm
   * - Target 0.9, ``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1``
     - 753 / 219
     - 104%, 0.1%
     - 740.3 mm

The reference at 3 threads gave the same figures as the signed-off flow at 8 (276 and 134
tracks, 730.2 mm), so the thread count does not enter the comparison. Every lever left more
overflow and more wire than the adopted setting: at these counts, a few hundred tracks of 1 or
2 on single gcell edges, what one placement leaves differs from the next by more than any of
these settings moves it, as the three seeds of the adopted target had shown (217 to 243 after
the repairs). The hotspots come from the router's stopping rule and the local pin crowding of
the band's registers, not from a shortage that the placer's density can remove.

Setup was not compared: the flow's view at this stage leaves the scan controls free, and its
worst paths run from ``scan_mode``, which sign-off holds by case analysis.

Open
----

The overflow stays at 134 tracks after the repairs, against the working rule; detailed routing
finishes with no violation. Not tried: another floorplan for the band (taller, or the match
registers moved out of it), which would change the outline that the floorplan check holds.
