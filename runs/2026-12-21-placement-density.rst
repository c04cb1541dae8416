Placement density against the global router's overflow (not adopted)
====================================================================

Runs: two trials of the flow from synthesis to global route, on the signed-off flow inputs
(commit 83af47c) with only ``PLACE_DENSITY`` changed, 0.48 at 8 threads and 0.40 at 7 threads,
side by side; a global route of the signed-off base's clock-tree database with up to 100 rounds
of congestion repair; and a timing of the three global-route databases at the repair period with
and without ``scan_mode`` and ``scan_en`` held at 0. Neither trial went on to detailed routing,
and nothing was signed off. The signed-off layout is unchanged.

Where the overflow lies
-----------------------

The first global route of the signed-off base exceeds the derated capacity (25% of every layer
kept for detailed routing) by 1,130 tracks on 1,066 gcell edges. After the repairs that follow
it, the routes that detailed routing starts from exceed it by 784 tracks on 742 edges. No edge
is short of real tracks in either. The global router stops its congestion rounds as soon as no
edge is short of tracks: asked for up to 100 rounds, it ended after the sixth, so it never works
the derated overflow down by itself.

The standard cells fill about 19% of the room that placement may use, but global placement,
aiming at a local density of 0.65, packs almost all of them into the middle band between the
two macro rows, at 60% to 78% in 10 um squares, and leaves the west region nearly empty. The
overflow, sorted by place (tracks, first route and after the repairs):

.. list-table::
   :header-rows: 1

   * - Place
     - Signed-off base (0.65)
     - Trial at 0.48
     - Trial at 0.40
   * - Middle band, x = 140 to 215 um (line multiplexers and line registers)
     - 467, 318
     - 343, 231
     - 336, 171
   * - Middle band elsewhere
     - 324, 279
     - 171, 79
     - 200, 97
   * - Over the macros
     - 312, 176
     - 276, 162
     - 291, 150
   * - Channels and west region
     - 27, 11
     - 23, 15
     - 23, 12
   * - Total, tracks (gcell edges)
     - 1,130 (1,066), 784 (742)
     - 813 (781), 487 (467)
     - 850 (829), 430 (416)
   * - Die above what detailed routing can fill
     - 1.0%
     - 0.2%
     - 0.1%
   * - Wire length at global route
     - 770.7 mm
     - 807.2 mm
     - 819.4 mm
   * - Worst setup slack at 1,066.7 ps after the repairs at global route
     - +23.2 ps
     - -49.4 ps
     - -21.7 ps
   * - The same with ``scan_mode`` and ``scan_en`` at 0
     - +23.4 ps
     - -2.5 ps
     - +2.3 ps

The nets on the overflowing edges over the second column from the west are read data of
banks 5 and 7, on their way to the AO221 gates at x = 143 to 159 um, and of banks 4 and 6,
whose AO221 gates, the last of their line multiplexer's chain, stand at x = 193 to 206 um next
to the line registers. These wires cross one or two macro columns, where M6 is the only
horizontal signal layer (see Floorplan in ``doc/plan.rst``).

Outcome
-------

Spreading the cells takes away the overflow in the band outside the line multiplexers, but
leaves that beside the line registers and over the macros, where the crossing read-data wires
cause it, and neither trial comes near zero. It also costs 21 to 26 ps of functional setup
slack at global route, and 45 to 73 ps on the flow's worst path, from ``scan_mode`` into the
AXI request register, which the flow times because it leaves the scan controls free. We keep
``PLACE_DENSITY`` at 0.65.

Clearing the rest would need the read data to stop crossing macro columns. No order of the
columns does that: each line multiplexer takes a pair with a patch RAM and a pair without, both
patch RAMs stand at the east end, and so whichever line has a pair in the westmost column takes
data from across the whole row. Pins facing east, or a patch RAM at the west end, would change
the plan's floorplan, which keeps the pin edges on the west and both patch RAMs at the east end.
The overflow therefore stays open, as the README lists it, and detailed routing goes on
finishing with no violation.
