Placement for routes, SRAM clock heads and the hold round's margin
==================================================================

Runs: the flow from the signed-off netlist to global route on the flow inputs of commit 0012257
(the layouts of commit 492c0c8), in scratch copies of its build, with only the global placer's
arguments changed: the routability target at 0.9 with the placer's own seed (7 threads, then on
to the final report), and the placer's seeds 2 and 3 with and without that target (3 threads
each, four side by side); then the flow to the final report with the target, the SRAM clock
head change and the hold round's margin below (8 threads), sign-off's slack check alone on that
layout (``signoff run signoff/useq.toml --only slack``) before and after the margin change, and
``make hold-gap`` and the clock check on it. Nothing here was signed off; the whole sign-off
run of the adopted flow and its release run are recorded below.

Why
---

Detailed routing started from global routes over the derated capacity by 518 tracks on 499
gcell edges, against the working rule that it starts with none. The global placer's log showed
that its routability rounds ended with the most crowded 5% of gcells at 1.08 times its target
horizontally (top 1% at 1.12), though routing estimates drove its cell swelling: the placer
aims at a demand of 1.0 of the derated capacity and stops swelling before it gets there. The
router's congested edges lay in the middle band, x = 120 to 240 um, on the nets of the patch
match registers and the odd line registers (``runs/2026-12-22-east-facing-banks.rst``).

Placement target
----------------

``-routability_target_rc_metric 0.9`` (``GLOBAL_PLACEMENT_ARGS``) makes the placer swell cells
until demand meets 0.9 of the derated capacity, which leaves room for the 8% by which it fell
short of its aim. Since a change elsewhere in the flow had moved the overflow by up to 220
tracks on one floorplan, the target was judged over three draws of the placer's seed:

.. list-table::
   :header-rows: 1

   * - Global route
     - Seed 1 (signed-off base)
     - Seed 2
     - Seed 3
     - Target 0.9, seed 1
     - Target 0.9, seed 2
     - Target 0.9, seed 3
   * - Placer's last estimate, top 5% horizontal
     - 1.080
     - 1.091
     - 1.094
     - 1.014 (of 0.9)
     - 1.013
     - 1.021
   * - Overflow, tracks, before / after the repairs
     - 648 / 518
     - 762 / 526
     - 882 / 595
     - 253 / 223
     - 329 / 243
     - 320 / 217
   * - Die above what detailed routing can fill
     - 0.8%
     - 1.1%
     - 1.2%
     - 0.0%
     - 0.3%
     - 0.1%
   * - Wire at global route
     - 697.5 mm
     - 690.0 mm
     - 702.3 mm
     - 729.5 mm
     - 724.7 mm
     - 726.8 mm
   * - Setup after the stage's repairs, flow's view at 1,066.7 ps
     - +19.9 ps
     - +11.6 ps
     - +0.6 ps
     - +2.0 ps
     - -6.4 ps
     - +3.3 ps

The flow's view at this stage leaves ``scan_mode`` and ``scan_en`` free, and its worst path in
the runs with the target runs from ``scan_mode`` into the AXI request or ready register, which
sign-off holds by case analysis. The target more than halves the overflow on every draw, and
takes the share of the die above what detailed routing can fill to 0.3% or less, for about 4%
more wire. Routed, the first draw read +126.9 ps of setup at 1,111.1 ps in the flow's final
timing against +76.6 ps for the signed-off base, with no routing violation; repairs on the
longer wires raised the SLVT share from 5.1% to 17.2% of the cells (the limit is 35%). None of
the draws reaches zero: the overflow that is left lies along the band again, on the match and
odd line registers' nets, whose count across the band the placer cannot change.

SRAM clock heads
----------------

``make hold-gap`` on the layouts of commit 492c0c8 found that sign-off's extraction clocks
patch RAM 1 about 11 ps later than the flow's, because the macro's clock link ran 245 um in
one piece from its head at the tree's root (``runs/2026-12-21-hold-gap.rst``). On sign-off's
parasitics of the slow corner, the project's clock check fails that layout:

.. code-block:: text

   FAIL: u_store.g_patch[1].u_patch.u_macro clock leads its input registers by 27.6 ps, outside 30 to 70 ps

The attach script now stands each head at the pin of its tapped tree net nearest to the macro,
among the net's driver and the tree buffers that it drives, so that the unbuffered link is as
short as that net allows. With the target above, the links measured at the tree stage:

.. list-table::
   :header-rows: 1

   * - Link, um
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
   * - Signed-off base (head at the driver)
     - 95.5
     - 74.9
     - 136.1
     - 126.2
     - 108.9
     - 104.3
     - 123.1
     - 162.3
     - 128.8
     - 244.7
   * - Head at the nearest pin
     - 52.9
     - 69.0
     - 162.4
     - 106.5
     - 132.7
     - 150.7
     - 111.1
     - 158.4
     - 117.0
     - 134.5

The taps are still chosen by arrival, not by length, so some links grew with the new tree;
the longest is 162.4 um against 244.7 um. On the routed layout the clock check read the leads
at 42.4 to 50.1 ps on the flow's extraction and at 35.7 to 47.0 ps on sign-off's parasitics of
the slow corner (patch RAM 1 40.7 ps), all inside 30 to 70 ps, with core clock skew 31.6 and
35.7 ps. On the fast corner's, the SRAM inputs' least hold slack at sign-off rose to 40.1 ps,
and the flow's timer on sign-off's parasitics read every SRAM input within 4.4 ps of sign-off.

Hold round margin
-----------------

Sign-off's slack check on that layout read hold at the fast corner of +6.9 ps, from
``scan_in[2]`` into the first flop of chain 2, where the flow's final timing had read +13.4 ps.
On sign-off's parasitics the flow's timer read +7.4 ps: the capture clock, behind long tree
wires, arrives 4.8 ps later there. Among the other endpoints under 30 ps at sign-off the gap
reached 9.9 ps on this layout, against 5.8 ps on earlier ones. The route stage's hold round
now keeps 15 ps instead of 10 (``ROUTE_HOLD_MARGIN_PS``). On the same layout it added 18 hold
buffers, resized 7 cells and rerouted 50 nets, with no routing violation, and sign-off's slack
check then read:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 202 s
   figures: period_ns=1.1111 setup_slack_ns=0.13254 hold_slack_ns=0.013885

against +89.1 ps of setup and +11.4 ps of hold for the signed-off base.

Whole sign-off of the adopted flow
----------------------------------

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at commit b88e118, flow at 8
threads, each sign-off run at 7; 49 minutes. The flow rebuilt the trial's layout byte for byte
(same ``6_final.def``). Global route exceeded the derated capacity by 276 tracks on 273 gcell
edges before the repairs and by 134 tracks on 133 edges after them, all with free tracks; the
routed wire is 649.8 mm, and detailed routing and the hold round left no violation. The flow's
final timing read setup +100.6 ps at 1,111.1 ps (+56.2 ps at 1,066.7 ps) and hold +15.1 ps at
the fast corner.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 988 s
   PASS  drc          3 of 3 items passed, 2260 s
   PASS  faults       7 of 7 items passed, 70 s
   figures: [...] cell_area_um2=4436.7 wire_length_um=6.4982e+05 power_mw=86.593 period_ns=1.1111 setup_slack_ns=0.13254 hold_slack_ns=0.013885 [...]
   SIGNOFF PASS useq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   figures: [...] power_mw=87.858 period_ns=1.0667 setup_slack_ns=0.088141 hold_slack_ns=0.013885 [...] eco_touched_pct=0
   SIGNOFF PASS useq_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Against the signed-off layouts of commit 492c0c8: setup at SS +132.5 ps (was +89.1), at the ECO
period +88.1 ps (was +44.7), hold at FF +13.9 ps in both modes (was +11.4), core clock skew
35.7 ps at sign-off (was 45.3) with 339.9 ps of latency (was 290.7), port register skew 14.8 ps
(was 24.3), clock slew 34.0 ps (was 26.1), 649.8 mm of wire (was 615.6), 4,436.7 um\ :sup:`2`
of cells (was 4,409.6), SLVT 15.5% of the cells (was 5.1%), 86.6 and 87.9 mW (were 86.0 and
87.2), static drop 0.67% and 0.60% (0.86% and 0.72% by the project's estimate). The deck ran on
131 of 651 windows and judged no marker; 57,902 markers lie in the 15 rules that stock blocks
break too. The project checks all passed: scan shift through 8 chains and 4,402 flops, the
four-state run, the floorplan check (65 items), port registers 3.2 to 8.1 um from their pins
(the flush register 33.1 um, the write error flag 15.6 to 17.2 um), the clock check (skew
31.6 ps, port registers within 15.0 ps of their mean, SRAM leads 42.4 to 50.1 ps, SRAM clock
pin slews 22.5 to 48.1 ps), the views check, the IR estimate and the Vt share; the ECO netlist
was proved equal to the base.

The clock check on sign-off's parasitics
----------------------------------------

Since the flow's own extraction missed the lead at patch RAM 1 by 15 ps, the project checks
now run the clock check a second time on the parasitics of the base's sign-off run at the slow
corner (``make clock-check-signoff``, commit 45421dd). On the layout above it passes: core
clock skew 35.7 ps, port registers within 14.6 ps of their mean, SRAM leads 35.7 to 47.0 ps
(bank 5 36.7, bank 6 36.6, patch RAM 0 35.7). It was seen to fail on the layout of commit
492c0c8 with that layout's sign-off parasitics (patch RAM 1 at 27.6 ps, above), and it fails
when the parasitics are missing:

.. code-block:: text

   FAIL: clock-check-signoff: no sign-off parasitics in /nonexistent/parasitics/SS.spef

Release run of commit d663847
-----------------------------

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit d663847 (the flow inputs of
b88e118, with records and the project's clock check on sign-off's parasitics added) and an
empty build folder, standing where the sign-off command compares the locked limits, at the
flow's 8 threads and 7 for each sign-off run; 23 minutes from synthesis to the last project
check, the flow to the hand-off views in about 4 of them.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS useq: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS useq_eco: 31 passed; not applicable: antenna, rebuilt, levels
   PASS: project checks
   ECO equivalence passed

Both reports say ``release: true``, and the record check compared every figure with those
recorded from the run above in ``runs/signoff.csv`` (setup +132.5 ps, hold +13.9 ps, 649.8 mm
of wire, 86.6 and 87.9 mW). Global route again exceeded the derated capacity by 276 tracks
before the repairs and 134 after them. The build folder of the run above no longer existed, so
the databases were not compared byte for byte; the equal figures are the only comparison.

Unchecked
---------

- The placer's routability target was judged over three seeds at global route; only the
  adopted draw went on to detailed routing and sign-off.
- Three of the sign-off leads are now within 6 ps of the clock check's 30 ps floor (patch RAM 0
  35.7 ps, banks 5 and 6 36.6 to 36.7 ps), where the flow's extraction reads 44.1 to 46.6 ps:
  the taps are still chosen by arrival, and the link to bank 2 is 162 um.
- The overflow is not zero: 134 tracks after the repairs, against the working rule.
