Rail via columns and the overflow that is left (not adopted)
============================================================

Runs: ``make signoff`` of commit 7d34d87 (the layouts of commit 126f48c) into an empty build
folder, which gave the recorded figures again (base PASS, 30 checks; ECO PASS, 31; setup +132.7
ps, hold +14.0 ps, wire 649.8 mm; global route 276 tracks before the repairs and 134 after).
On its clock-tree database, the global router alone, without timing, after the power grid was
rebuilt from a trial grid script (2 threads each, side by side); the project's static drop
estimate on its routed database with the grid rebuilt the same way; the flow from synthesis to
global route with one trial grid over the placer's seeds 1 to 3, and the unchanged flow over
seeds 2 and 3 (3 threads each, five side by side); and ``make signoff SIGNOFF_FLAGS=--record``
of the trial grid with seed 1 (8 threads, then sign-off at 7 threads a run) in a clone outside
the project's home; then the flow to global route with half-density placement strips along the
columns over seeds 1 to 3 (3 threads each, three side by side). The trial scripts are in ``runs/trials/rail-via-columns/``. Nothing here
was adopted.

Why
---

Detailed routing starts from global routes that exceed the derated capacity by 134 tracks
after the repairs, against the working rule that it starts with none, and placement levers had
not moved it (``runs/2026-12-22-overflow-levers.rst``). The router's congestion report names
each overflowed gcell; its positions had been read by band, not against the power grid.

Cause
-----

``strap_columns.py`` puts each horizontal overflow gcell against the M5 straps of the grid.
The straps stand in VDD and VSS pairs 0.192 um apart every 5.376 um, and every rail of either
net meets its strap in the pair's column with a via stack from M2 to M5, whose M4 pad takes an
M4 track there (two where the rail lies between tracks).

.. list-table::
   :header-rows: 1

   * - Rebuilt flow of 7d34d87
     - Horizontal overflow gcells
     - On a gcell that holds a strap
     - On such a gcell or its west neighbour
   * - Share of all gcell columns
     -
     - 16.2%
     - 26.9%
   * - Before the repairs
     - 236
     - 157 (67%)
     - 225 (95%)
   * - After the repairs
     - 121
     - 76 (63%)
     - 110 (91%)

The M6 straps are not the cause: 17 of the 236 lie on their rows, where 11.5% would by chance.
So the overflow that is left lies on the gcell edges that cross a strap pair's column, where,
by the pads' geometry, the rail vias take two to four of the twelve M4 tracks of a gcell.

Router alone on one placement
-----------------------------

``router_alone.tcl``: the clock-tree database of the rebuilt flow, the grid rebuilt from each
script (``rebuild_grid.tcl``, with the M7 reservation put back), the platform's 25% on M2 to M7
and the flow's 30 congestion rounds. Static drop by ``scripts/ir_drop.tcl`` on the routed
database with the grid rebuilt (``ir_drop_rebuilt_grid.diff``).

.. list-table::
   :header-rows: 1

   * - Grid
     - Overflow, tracks
     - M4 derated capacity
     - Static drop, VDD / VSS
   * - Flow's grid
     - 823
     - 975,005
     - 0.86% / 0.73%
   * - M5 pitch doubled (168 M7 tracks)
     - 145
     - 993,848
     - 1.87% / 1.62%
   * - Stacks' M3 and M4 pads on tracks (``-ongrid {M3 M4}``)
     - 620
     - 991,529
     - not run
   * - Pitch doubled and pads on tracks
     - 136
     - 1,001,719
     - not run
   * - VDD and VSS straps 42 M7 tracks apart
     - 656
     - 960,047
     - not run
   * - Apart, pads on tracks (``grid_apart.diff``)
     - 156
     - 984,198
     - 0.82% / 0.75%
   * - Apart, pads on tracks, a stack at every other strap of a rail's net
       (``every_other_rail.tcl``)
     - 154
     - 997,989
     - not measured: the drop analysis stopped with an error
   * - Apart, pads on tracks, no rail vias at all (capacity only)
     - 108
     - 1,011,818
     - not run

With the pairs apart and the pads on tracks, the count on this placement fell from 823 to 156
at the same drop. Even with no rail via at all, 108 tracks remained: the router ends its rounds
once no edge is short of real tracks, halving the count every five
rounds until then, and 100 rounds in place of 30 gave the same 156. An incremental session that
disconnected and reconnected a pin of each of the 4,174 nets of the overflowed gcells rerouted
nothing (the report came back byte for byte; ``reroute_overflow_nets.tcl``).

Flow over three draws
---------------------

.. list-table::
   :header-rows: 1

   * - Global route, tracks before / after the repairs (wire)
     - Seed 1
     - Seed 2
     - Seed 3
   * - Flow's grid
     - 276 / 134 (730.2 mm)
     - 716 / 489 (722.2 mm)
     - 270 / 218 (724.5 mm)
   * - Apart, pads on tracks
     - 192 / 154 (725.1 mm)
     - 212 / 131 (712.1 mm)
     - 639 / 299 (724.1 mm)

The placer fills the capacity that the grid gives back: over the three draws the count after
the repairs fell on average from 280 to 195 tracks, but the signed-off draw (seed 1) rose from
134 to 154, and on the trial grid as on the flow's, 84% or more of what is left after the
repairs lies on a strap's gcell or its west neighbour. Routed and signed off (seed 1, base PASS 28 and ECO PASS 29, the lock not applicable
outside the project's home), the trial grid read setup +99.0 ps at 1,111.1 ps (ECO +54.6 ps at
1,066.7 ps) against +132.7 and +88.3 ps, hold +13.6 ps against +14.0 ps, wire 644.0 mm against
649.8 mm, a drop of 0.74% against 0.67% and no DRC violation (58,457 stock markers), with every
project check passing.

Half-density strips along the columns
-------------------------------------

To keep cells, and so their short wires and pin access, out of the columns, soft placement
blockages at 50% density stood 0.4 um either side of each strap pair over the core
(``strap_strips.tcl``, the flow's grid otherwise; as hard blockages they stopped detailed
placement on the taps beneath them). Over seeds 1 to 3 the counts were 254 / 171, 648 / 303
and 394 / 299 tracks before / after the repairs (739.3, 745.8 and 758.4 mm of wire) against
276 / 134, 716 / 489 and 270 / 218: the mean after the repairs fell from 280 to 258 tracks for
1 to 5% more wire, and the signed-off draw rose from 134 to 171. Not adopted; it did not go on
to detailed routing.

Outcome
-------

Not adopted. The rail vias' M4 pads at the strap columns are where the overflow lies, and
standing the straps apart with the pads on tracks cuts it on a fixed placement, but once the
placer re-spreads, the signed-off draw is no better and loses 34 ps of setup, which is within
the spread between draws. The overflow stays open in the README with this cause. What would
move it further: fewer rail vias in the columns, if the drop allows it (a doubled pitch nearly
reaches the 2% limit); half-density strips along the columns did not.

CI (``.ci/run`` with an empty ``HOME``, in a fresh clone of commit bc9d706, this record
included) passed all six of its steps in 496 s.

Unchecked
---------

- The trial grids other than the one signed off were not routed in detail or checked for DRC.
- The drop of the every-other-rail grid was not measured.
- The seeds compare three draws only; the spread between draws is larger than the change.
