Runs
====

Each row is one run of the flow on the full design (48 patch slots), at 8 threads. Slack is the
flow's own: estimated wires up to the clock tree, extracted parasitics read for each corner on
routed layouts, with the functional constraints at 1,111.1 ps and, after the slash, at the
repair period of 1,066.7 ps. Hold is the worst at the fast corner. Overflow is the global
router's count of gcell edges above its derated capacity (the M7 reservation included), all of
which still had free tracks. DRC counts the router's markers and those of the kit's deck in the
sign-off run, which samples windows of the die. Area is the standard cells without fill and
taps. Records of the runs that decided something are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um\ :sup:`2`)
     - Record
   * - First clock tree
     - clock tree
     - +69.2 / +24.8
     - 0
     - +10.0 (estimated), 2,083 hold buffers
     -
     -
     -
     - ``2026-12-20-sram-clocks.rst``
   * - First routed layout
     - GDS, whole sign-off
     - +95.5 / +51.1
     - 0
     - +4.2 (sign-off +3.8)
     - 1,310
     - router 0, deck 317 in 2 rules
     - 4,277
     - ``2026-12-20-first-signoff.rst``
   * - Grid vias limited to six rows
     - GDS
     - +86.5 / +42.1
     - 0
     - +5.4
     - 911
     - router 0
     - not kept
     - ``2026-12-20-first-signoff.rst``
   * - SRAM branches aimed 10 ps later
     - GDS, whole sign-off
     - +76.2 / +31.8
     - 0
     - +7.2
     - 871
     - router 0, deck 0
     - 4,291
     - ``2026-12-20-base-signoff.rst``
   * - Grid straps at 10.8 um, bench on the netlist
     - GDS, whole sign-off: PASS
     - +102.7 (sign-off)
     - 0
     - +6.1 func, +0.4 shift (sign-off)
     - 1,239
     - 0
     - 4,286
     - ``2026-12-20-final-base-signoff.rst``
   * - Chain 7 on axi_clk, hold margin 15 ps
     - GDS, whole sign-off: PASS
     - +137.1 (sign-off)
     - 0
     - +9.3 func, +26.6 shift at SS (sign-off)
     - 1,777
     - 0
     - 4,305
     - ``2026-12-20-shift-hold.rst``
   * - Banks paired by column, M6 straps at 10.8 um
     - GDS, whole sign-off: PASS
     - +117.2 (sign-off)
     - 0
     - +1.2 func (bank 4 write data), +36.0 shift at SS (sign-off)
     - 865
     - 0
     - 4,321
     - ``2026-12-21-bank-pairs.rst``
   * - Repeaters in the SRAM clock branches (taken back)
     - final report, sign-off slack check
     - +129.7 (sign-off)
     - 0
     - +10.8 (sign-off)
     - 831 tracks
     - router 0
     - not kept
     - ``2026-12-21-bank-pairs.rst``
   * - SRAM inputs with 10 ps more hold margin in the flow
     - GDS, whole sign-off: PASS
     - +109.2 (sign-off)
     - 0
     - +11.0 func, +30.6 shift at SS (sign-off)
     - 1,066
     - 0
     - 4,351
     - ``2026-12-21-bank-pairs.rst``
   * - SRAM branches aimed with clock wires estimated as M6 (not kept)
     - GDS, sign-off slack check
     - +124.8 (sign-off)
     - 0
     - +3.9 (sign-off)
     - not kept
     - not read
     - not kept
     - ``2026-12-21-bank-pairs.rst``
   * - The same with 20 ps of hold margin (not kept)
     - GDS
     - +109.3
     - 0
     - +12.2
     - not kept
     - not read
     - not kept
     - ``2026-12-21-bank-pairs.rst``
   * - SRAM clock branches trimmed after detailed routing, any tail and Vt (replaced)
     - GDS, whole sign-off: PASS
     - +109.2 (sign-off)
     - 0
     - +10.9 func, +30.6 shift at SS (sign-off)
     - 1,066
     - 0
     - 4,351
     - ``2026-12-21-sram-clock-trim.rst``
   * - The same with RVT cells and BUFx3 or larger tails
     - GDS, whole sign-off: PASS
     - +109.2 (sign-off)
     - 0
     - +11.0 func, +30.6 shift at SS (sign-off)
     - 1,066
     - 0
     - 4,351
     - ``2026-12-21-sram-clock-trim.rst``
   * - Placement density 0.48 (not adopted)
     - global route
     - -49.4 at 1,066.7 (functional -2.5)
     - -1,212
     - +15.0 (estimated)
     - 781
     - not routed
     - not kept
     - ``2026-12-21-placement-density.rst``
   * - Placement density 0.40 (not adopted)
     - global route
     - -21.7 at 1,066.7 (functional +2.3)
     - -83
     - +15.1 (estimated)
     - 829
     - not routed
     - not kept
     - ``2026-12-21-placement-density.rst``
   * - Patch RAM 1 at the west end, density 0.65, 6 threads (not adopted)
     - global route
     - +17.3 at 1,066.7 (functional +17.3)
     - 0
     - +15.0 (estimated)
     - 286
     - not routed
     - not kept
     - ``2026-12-21-west-patch-ram.rst``
   * - Patch RAM 1 at the west end, density 0.57, 6 threads (not adopted)
     - global route
     - +22.4 at 1,066.7 (functional +22.4)
     - 0
     - +15.0 (estimated)
     - 233
     - not routed
     - not kept
     - ``2026-12-21-west-patch-ram.rst``
   * - Patch RAM 1 at the west end, density 0.50, 6 threads (not adopted)
     - global route
     - +31.1 at 1,066.7 (functional +48.4)
     - 0
     - +15.1 (estimated)
     - 791
     - not routed
     - not kept
     - ``2026-12-21-west-patch-ram.rst``
   * - Patch RAM 1 at the northwest corner (e2180fa)
     - GDS, whole sign-off: FAIL (crossings)
     - +147.6 (sign-off)
     - 0
     - +6.6 (sign-off)
     - not kept
     - 0
     - not kept
     - ``2026-12-21-floorplan-revision.rst``
   * - No chain ends on a named first stage (dc4f5bb)
     - GDS, whole sign-off: PASS
     - +110.6 (sign-off)
     - 0
     - +6.2 (sign-off)
     - 202
     - 0
     - 4,281
     - ``2026-12-21-floorplan-revision.rst``
   * - Registers of the inputs beside their pins, 4 threads (not adopted)
     - GDS
     - +85.4 / +41.0
     - 0
     - +13.3
     - 904
     - 0
     - not kept
     - ``2026-12-21-floorplan-revision.rst``
   * - Every port's register beside its pin (d5fb0b1, replaced)
     - GDS
     - +110.4
     - 0
     - +11.0
     - not kept
     - 0
     - not kept
     - ``2026-12-21-floorplan-revision.rst``
   * - Port registers inside the core (199d190, checked at 4c2622c)
     - GDS, whole sign-off: PASS
     - +118.4 (sign-off)
     - 0
     - +11.6 (sign-off)
     - 614
     - 0
     - 4,400
     - ``2026-12-21-floorplan-revision.rst``
   * - Queue entries fenced in the west region (not adopted)
     - global route
     - +47.3 / +2.9 at the tree
     - 0
     - not timed
     - 824
     - not routed
     - not kept
     - ``2026-12-21-floorplan-revision.rst``
   * - SRAM clock tails BUFx4f and larger (0904837)
     - GDS, whole sign-off: PASS
     - +118.4 (sign-off)
     - 0
     - +11.6 (sign-off)
     - 614
     - 0
     - 4,400
     - ``2026-12-21-sram-clock-slew.rst``
   * - Clock wires estimated as M5 at the tree (no effect)
     - detailed route, stopped
     - +123.6 / +79.2 at the tree, as before
     - 0
     - as before
     - 614
     - not routed
     - not kept
     - ``2026-12-21-sram-clock-slew.rst``
   * - Routed tree evened out after detailed routing (not adopted)
     - final report
     - +82.3 / +37.9
     - 0
     - +2.1
     - 614
     - 0
     - not kept
     - ``2026-12-21-sram-clock-slew.rst``
   * - Flush pin under the channel west of patch RAM 0 (dd5d94d, reverted)
     - GDS, whole sign-off: PASS; floorplan check FAIL
     - +118.9 (sign-off)
     - 0
     - +6.6 (sign-off)
     - 383
     - 0
     - 4,431
     - ``2026-12-21-flush-pin.rst``
   * - Global route reserve 0.35, or 0.15 above M3, 4 threads (not adopted)
     - global route of the signed-off tree
     - not timed
     - not timed
     - not timed
     - 6,438; 79
     - not routed
     - not kept
     - ``2026-12-21-global-route-reserve.rst``
   * - Release run from a clean clone of 1a1ec34, base and ECO
     - GDS, whole sign-off with the release bars: PASS
     - +118.4 (sign-off)
     - 0
     - +11.6 (sign-off)
     - 614
     - 0
     - 4,400
     - ``2026-12-21-release.rst``
   * - Whole sign-off with six planted faults (fe89978), base and ECO, layouts of 0904837
     - whole sign-off: PASS (base 30 checks, ECO 30)
     - +118.4 (sign-off)
     - 0
     - +11.6 (sign-off)
     - not rerun
     - 0
     - 4,400
     - ``2026-12-21-faults.rst``
   * - Whole sign-off with seven planted faults in the base and two in the ECO (1d01358),
       layouts of 0904837
     - whole sign-off: PASS (base 30 checks, ECO 31)
     - +118.4 (sign-off)
     - 0
     - +11.6 (sign-off)
     - not rerun
     - 0
     - 4,400
     - ``2026-12-21-faults.rst``
   * - Release run from a clean clone of ecf2683, base and ECO
     - GDS, whole sign-off with the release bars: base PASS, ECO FAIL (faults)
     - +118.4 (sign-off)
     - 0
     - +11.6 (sign-off)
     - not kept
     - 0
     - 4,400
     - ``2026-12-21-release-faults.rst``
   * - Release run from a clean clone of 4a607d8, base and ECO
     - GDS, whole sign-off with the release bars: PASS
     - +118.4 (sign-off)
     - 0
     - +11.6 (sign-off)
     - 614
     - 0
     - 4,400
     - ``2026-12-21-release-faults.rst``
   * - Reset synchronizers kept apart in synthesis (not adopted)
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed (23,441 cells)
     - ``2026-12-21-reset-bypass.rst``
   * - Routed base netlist against the RTL, reset pins
     - equivalence of the signed-off routed netlist, layout unchanged
     - as signed off
     - as signed off
     - as signed off
     - as signed off
     - as signed off
     - as signed off
     - ``2026-12-22-reset-pin-reach.rst``
   * - Kit test gate ahead of each reset synchronizer's bypass (trial, not adopted: netlist
       frozen)
     - GDS; sign-off's crossings and structure checks only
     - +99.2 / +54.8
     - 0
     - +15.3
     - 284 (168 after the repairs)
     - router 0, deck not run
     - not taken (23,085 cells after synthesis)
     - ``2026-12-22-reset-test-gate.rst``
   * - Banks 4 and 6 facing east, their west channel kept blocked (trial, not adopted)
     - global route
     - +33.6 / +7.1 at the tree
     - 0
     - not timed
     - 594
     - not routed
     - not kept
     - ``2026-12-22-east-facing-banks.rst``
   * - Banks 4 and 6 facing east, their west channel open (5032093)
     - GDS, whole sign-off stopped after the slack check: FAIL (hold)
     - +81.5 / +37.1
     - 0
     - -4.8 (sign-off -4.2)
     - 333
     - 0
     - not kept
     - ``2026-12-22-east-facing-banks.rst``
   * - Hold round after detailed routing (e2c3db0)
     - GDS, whole sign-off: ECO PASS, base FAIL (faults: port register check)
     - +103.3 (sign-off)
     - 0
     - +11.8 (sign-off)
     - 333
     - 0
     - 4,432
     - ``2026-12-22-east-facing-banks.rst``
   * - Banks 4 and 6 facing west, port registers held (trial, not adopted)
     - global route
     - +49.8 / +5.4 at the tree
     - 0
     - not timed
     - 640
     - not routed
     - not kept
     - ``2026-12-22-east-facing-banks.rst``
   * - Port registers held after detailed placement (492c0c8)
     - GDS, whole sign-off: ECO PASS, base FAIL (faults: case script); base again at 4e9fda6: PASS
     - +89.1 (sign-off)
     - 0
     - +11.4 (sign-off)
     - 603
     - 0
     - 4,410
     - ``2026-12-22-east-facing-banks.rst``
   * - Release run from a clean clone of 6d03347, base and ECO
     - GDS, whole sign-off with the release bars: PASS (base 30 checks, ECO 31)
     - +89.1 (sign-off)
     - 0
     - +11.4 (sign-off)
     - 603
     - 0
     - 4,410
     - ``2026-12-22-east-facing-banks.rst``
   * - Placer's routability target 0.9, seeds 1 to 3, with and without it
     - global route (seed 1 with the target: to the final report)
     - +2.0, -6.4, +3.3 at the stage (without: +19.9, +11.6, +0.6), flow's view at 1,066.7
     - 0
     -
     - 249, 321, 308 (without: 603, 691, 834)
     - router 0 (seed 1)
     -
     - ``2026-12-22-placement-routability.rst``
   * - Routability target, SRAM clock heads at the nearest pin, hold round at 15 ps (b88e118)
     - GDS, whole sign-off: base PASS (29 checks), ECO PASS (30)
     - +100.6 / +56.2 (sign-off +132.5)
     - 0
     - +15.1 (sign-off +13.9)
     - 273
     - router 0, deck 0 judged
     - 4,437
     - ``2026-12-22-placement-routability.rst``
   * - Release run from a clean clone of d663847 (layouts of b88e118), base and ECO
     - GDS, whole sign-off with the release bars: PASS (base 30 checks, ECO 31)
     - +132.5 (sign-off)
     - 0
     - +13.9 (sign-off)
     - 273
     - router 0, deck 0 judged
     - 4,437
     - ``2026-12-22-placement-routability.rst``
   * - Placer's target 0.85 and 0.8, steeper swelling, cell padding (flow inputs of b88e118)
     - global route, 3 threads each
     - not compared (scan controls free in the flow's view)
     -
     -
     - 338, 393, 386, 741 before the repairs (reference 273)
     -
     -
     - ``2026-12-22-overflow-levers.rst``
   * - SRAM clock trim aimed at 55 ps within 5 (126f48c), base and ECO
     - GDS, whole sign-off: base PASS (28 checks), ECO PASS (29); lock not applicable there
     - +100.5 / +56.1 (sign-off +132.7)
     - 0
     - +15.1 (sign-off +14.0)
     - 273
     - router 0, deck 0 judged
     - 4,437
     - ``2026-12-22-sram-lead-aim.rst``
   * - Release run from a clean clone of 05e953c (layouts of 126f48c), base and ECO
     - GDS, whole sign-off with the release bars: PASS (base 30 checks, ECO 31)
     - +132.7 (sign-off)
     - 0
     - +14.0 (sign-off)
     - 273
     - router 0, deck 0 judged
     - 4,437
     - ``2026-12-22-sram-lead-aim.rst``
   * - ``make signoff`` of 7d34d87 into an empty build folder (layouts of 126f48c), base and ECO
     - GDS, whole sign-off: base PASS (30 checks), ECO PASS (31)
     - +132.7 (sign-off)
     - 0
     - +14.0 (sign-off)
     - 273
     - router 0, deck 0 judged
     - 4,437
     - ``2026-12-22-rail-via-columns.rst``
   * - Power grid with VDD and VSS straps apart and rail via pads on tracks, seeds 1 to 3, and the flow's grid at seeds 2 and 3
     - global route, 3 threads each
     - not compared
     -
     -
     - 188, 211, 633 before the repairs (flow's grid 273, 681, 264)
     -
     -
     - ``2026-12-22-rail-via-columns.rst``
   * - The same grid, seed 1, base and ECO (not adopted)
     - GDS, whole sign-off: base PASS (28 checks), ECO PASS (29); lock not applicable there
     - +99.0 (sign-off)
     - 0
     - +13.6 (sign-off)
     - 188
     - router 0, deck 0 judged
     - 4,457
     - ``2026-12-22-rail-via-columns.rst``
   * - Half-density soft placement strips along the M5 strap columns, seeds 1 to 3 (not adopted)
     - global route, 3 threads each
     - not compared
     -
     -
     - 243, 642, 385 before the repairs (flow's grid 273, 681, 264)
     -
     -
     - ``2026-12-22-rail-via-columns.rst``
   * - Placer seeds 2 and 3 of 6fbfc3f, ``make signoff``, base and ECO (not adopted)
     - GDS, whole sign-off, 7 threads: seed 2 every check but ``record`` (setup outside the
       recorded figure's tolerance), seed 3 PASS (30, 31)
     - +79.8 / +35.4 and +119.4 / +75.0 (sign-off +96.0 and +132.2)
     - 0
     - +15.0 and +15.0 (sign-off +14.2 and +11.6)
     - 681 and 264
     - router 0, deck 0 judged
     - 4,417 and 4,459
     - ``2026-12-22-placer-draws.rst``
   * - Rebuilds of 492c0c8 and d979eaa for the SLVT record, each into an empty build folder
     - GDS
     - +76.6 / +32.2 and +126.9 / +82.5
     - 0
     - +11.1 and +13.8
     - 603 and 249
     - router 0
     - not compared
     - ``2026-12-22-slvt-share.rst``
   * - Reset bound at the core period in the flow too (772f89e), base and ECO (not adopted)
     - GDS, whole sign-off with ``--record``: base PASS (29 checks), ECO PASS (30)
     - +118.8 / +74.4 (sign-off +149.2)
     - 0
     - +15.1 (sign-off +13.9)
     - 372
     - router 0, deck 0 judged
     - 4,425
     - ``2026-12-23-closure.rst``
   * - Reset bound at the core period in sign-off, at the base period in the flow (8bcbeaf), base and ECO
     - GDS, whole sign-off with ``--record``: base PASS (29 checks), ECO PASS (30);
       layouts byte for byte those of 126f48c
     - +100.5 / +56.1 (sign-off +132.7)
     - 0
     - +15.1 (sign-off +14.0)
     - 273
     - router 0, deck 0 judged
     - 4,437
     - ``2026-12-23-closure.rst``
   * - Release run of release 1.0 from a clean clone of 84d29fc, base and ECO
     - GDS, whole sign-off with the release bars: PASS (base 30 checks, ECO 31), lock and record compared
     - +132.7 (sign-off)
     - 0
     - +14.0 (sign-off)
     - 273
     - router 0, deck 0 judged
     - 4,437
     - ``2026-12-23-release-1.0.rst``
   * - Core reset order (1fd6b35), new netlist, base and ECO
     - GDS, whole sign-off: every check but those of the bench (a run list of 13, at most 12
       allowed, before 020b2c7) and crossings (an entry that no longer matched)
     - +113.4 / +69.0 (sign-off +131.4)
     - 0
     - +15.1 (sign-off +13.1)
     - 291
     - router 0, deck 0 judged
     - 4,420
     - ``2026-12-23-core-reset-order.rst``
   * - The same layouts, ``make signoff SIGNOFF_FLAGS=--record`` of 020b2c7, base and ECO
     - GDS, whole sign-off with ``--record``: base PASS (29 checks), ECO PASS (30)
     - +131.4 (sign-off)
     - 0
     - +13.1 (sign-off)
     - 291
     - router 0, deck 0 judged
     - 4,420
     - ``2026-12-23-core-reset-order.rst``
   * - Release run of release 1.1 from a clean clone of fd95a2c, base and ECO
     - GDS, whole sign-off with the release bars: PASS (base 30 checks, ECO 31), lock and record compared
     - +131.4 (sign-off)
     - 0
     - +13.1 (sign-off)
     - 291
     - router 0, deck 0 judged
     - 4,420
     - ``2026-12-23-release-1.1.rst``
   * - Equivalence step: releases 1.0 and 1.1 and the commits between, placed; the two proofs
       of a9d92a0 on the placed netlist and on release 1.1's routed base and ECO
     - global placement (the three commits); equivalence, layouts unchanged
     - not read
     - not read
     - not read
     - not read
     - not routed
     - as placed
     - ``2026-12-23-equivalence.rst``
   * - Release run of release 1.2 from a clean clone of 619d883, base and ECO
     - GDS, whole sign-off with the release bars: PASS (base 30 checks, ECO 31), lock and record compared
     - +131.4 (sign-off)
     - 0
     - +13.1 (sign-off)
     - 291
     - router 0, deck 0 judged
     - 4,420
     - ``2026-12-23-release-1.2.rst``
   * - Timing ECO round 1 at 1,066.7 ps
     - ECO, whole sign-off
     - see ``eco.rst``
     - 0
     - see ``eco.rst``
     -
     - 0
     - 4,400
     - ``eco.rst``

The die is 62,855 um\ :sup:`2` and the core 60,665 um\ :sup:`2` in every run, at 49% to
50% utilization with macros and taps.
