Banks 4 and 6 facing east, and a hold round after detailed routing
==================================================================

Runs: two trials of the flow from the signed-off netlist to global route (commit f739bf6 with
the macro script changed in a scratch copy, at 7 threads, and the adopted one again at 8 and at
6 threads, which gave the same database); ``flow/scripts/crossings_by_source.tcl`` on the
global-route databases; ``make signoff SIGNOFF_FLAGS=--record`` at commit 5032093 (run 1),
stopped after sign-off's slack check had failed; the hold round alone on that layout in a copy
of its build, at 4 threads; ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder
at commit e2c3db0 (run 2); the port register hold tried in a copy of run 2's build, flow to the
final report at 8 threads; a trial of that flow to global route with the earlier macro script,
at 6 threads; ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at commit
492c0c8 (run 3); and the base's sign-off alone again at commit 4e9fda6 on run 3's layouts
(run 4); ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of 6d03347 (run 5); and CI
in a clean clone of 6d03347. Flow runs used 8 threads unless named, and each sign-off run 7, or
14 in run 4.

Why
---

Detailed routing started from global routes over the derated capacity by 576 tracks on 548
gcell edges after the repairs (648 on 614 before them), against the working rule that detailed
routing starts with none. The earlier records traced it to the line multiplexers' nets in the
middle band between x = 120 and 240 um.

Where the wires cross
---------------------

``crossings_by_source.tcl`` counts, for a cut across the die at a given x, the signal nets with
pins on both sides, each named by its source behind any buffers, and names the nets on the
router's congested gcell edges the same way. On the signed-off base (global-route database of
the layouts of commit 0904837):

.. code-block:: text

   nets across x = 155 um, total 1654:
        512  u_csr.u_core.g_staging
        231  u_store.odd_line
        162  u_nxt.g_match
   nets across x = 185 um, total 2111:
        512  u_csr.u_core.g_staging
        242  macro:u_store.g_bank[4].u_bank.u_macro
        242  macro:u_store.g_bank[6].u_bank.u_macro
        233  u_store.odd_line
        198  u_nxt.g_match

Between x = 168 and 212 um, over the column of banks 4 and 6, the band carried their 484
read-data nets on top of the rest: the banks' pins face west, into the channel at x = 150 to
168 um, while their gate, the last of the even line's chain, stands east of the column beside
the even line registers (median x = 227 um). The staging line's 512 nets reach write-data pins
deep in both macro rows and appear on few congested edges (74 of 8,872 net entries). The
congested edges named the odd line registers' nets most (1,490 entries) and the patch match
registers' (1,005).

Trials
------

Both trials turn banks 4 and 6 to face east (R180 on the south edge, MY on the north), into the
channel that banks 0 and 2 face, so that all four even-line banks deliver their read data to
one channel. The first keeps the soft blockage that holds the placer's logic out of the channel
west of banks 4 and 6, which no pins face any longer; the second opens that channel to logic.

.. list-table::
   :header-rows: 1

   * - At global route
     - Signed-off base (8 threads)
     - Turned, channel kept blocked (7)
     - Turned, channel open (7, 8 and 6)
   * - Overflow, first route, tracks (gcell edges)
     - 648 (614)
     - 625 (594)
     - 342 (333)
   * - Overflow after the repairs
     - 576 (548)
     - 575 (558)
     - 296 (292)
   * - Wire length
     - 713.6 mm
     - 720.4 mm
     - 698.8 mm
   * - Setup at placement, 1,111.1 / 1,066.7 ps
     - +93.3 / +58.0 ps
     - +33.5 / -10.9 ps
     - +109.7 / +65.3 ps
   * - Setup after the tree
     - +123.6 / +79.2 ps
     - +33.6 / +7.1 ps
     - +49.0 / +4.6 ps
   * - Setup of the global-route database, placement-estimated wires
     - +37.7 / -6.7 ps
     - not timed
     - +105.9 / +61.5 ps
   * - Nets across x = 155 and 185 um
     - 1,654 and 2,111
     - not counted
     - 1,818 and 1,658
   * - Net entries on congested edges
     - 8,872
     - not counted
     - 4,438

Turning the banks alone moved nothing: the band still held all the logic, now with fewer
crossing wires but no more room. With the pinless channel open, about 210 um\ :sup:`2` of logic
went into it, the crossing at x = 185 um fell by 453 nets, and the overflow halved. What remains
lies in the band between x = 140 and 180 um (186 of the 296 tracks), where the congested edges
name the odd line registers' nets (603 of 2,878 entries there) and the patch match registers'
(505): the odd line runs east from its registers at x = 122 um to steering, and the 960 match
registers spread over the band between x = 124 and 206 um. Neither is a floorplan matter. The
new shared channel, x = 201 to 219 um, carries the pins of four banks and has no overflow outside
the band.

The tree stage read less setup on the adopted trial (+49.0 ps at 1,111.1 ps, +4.6 ps at
1,066.7 ps) on the redirect loop, from ``u_nxt.window_next_line_q`` to
``u_nxt.fetch_address_q``, whose capture clock came 47 ps before its launch clock. After the
global route's repairs the same estimate read more slack on the trial's database than on the
signed-off base's. The routed layouts below are the judge.

The trial with the channel open was adopted (commit 5032093). The floorplan check now takes
banks that face east, one orientation per column, and holds a soft blockage in every macro's pin
channel instead of counting nine; the physical check of the placed design takes the orientations
that each macro's symmetry allows (fakeram7: X and Y) instead of a fixed list. Each was seen to
fail on a bad input made from the trial's placed design: bank 6 set upright beside a turned
bank 4 (two failures: the column rule, and bank 6's pin channel now uncovered), the soft
blockages of the shared channel removed (four banks uncovered), and bank 5 turned R90 in a copy
of the database (orientation refused, and the overlap with bank 3 found).

Run 1: commit 5032093, whole sign-off stopped at the slack check
----------------------------------------------------------------

The flow's final timing read hold at the fast corner of -4.8 ps. Sign-off's slack check failed
on one endpoint in both modes:

.. code-block:: text

   FAIL  slack        35 of 39 items passed, 732 s
         fail hold/func/FF: -0.00415 ns (at least 0), scan_in[1] to u_entry.g_override[12].key_q[2]$_DFF_P_/SI; 1 of 11637 endpoints miss, by 0.00415 ns in all
         fail hold/func/TT: -0.001891 ns (at least 0), scan_in[1] to u_entry.g_override[12].key_q[2]$_DFF_P_/SI; 1 of 11637 endpoints miss, by 0.001891 ns in all

The ECO's slack check passed all 39 items: its round had repaired the same end with one buffer.
The run was stopped there, and the checks after slack did not run on this layout.

The path runs from the scan input pin through two inverters to the first flop of chain 1,
whose clock arrives 30 ps after the mean arrival that the port's delay refers to. Timed on the
global-route database with placement-estimated wires it read +33.9 ps at the fast corner, with
14.5, 3.2 and 7.8 fF on its three nets and 61.5 ps in the two inverters; on the routed,
extracted layout the nets carry 9.4, 1.9 and 4.2 fF and the inverters take 30.0 ps, and it
reads -5.2 ps. The repairs before routing had no way to see it.

Fix (commit 50b64e1): after detailed routing, fill and the SRAM clock trim, the route stage
runs the ECO round (``eco/eco_round.tcl``) on the extracted routes with the flow's constraints,
hold only, and a margin of 10 ps; ends that keep the margin are left alone. Run alone on the
layout of run 1, it added two buffers and rerouted three nets, with no routing violation, and
the flow's final timing read +10.2 ps of hold at the fast corner and +28.4 ps at the slow.

Run 2: commit e2c3db0, whole sign-off
-------------------------------------

The hold round added the same two buffers, and every check of sign-off's slack group passed.
The ECO gave SIGNOFF PASS (30 checks), its round touching nothing. The base failed on one
item, the port register check that its faults check runs on the clean layout before planting
its fault:

.. code-block:: text

   ERROR faults       6 of 7 items passed, 86 s
         error port_register_far_from_pin: the command fails without the fault: FAIL: 1 port registers lie more than the allowed distance from their pins
   SIGNOFF FAIL useq (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS useq_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

``make project-checks`` failed on the same check (``FAIL: s_axi_awready register
u_csr.u_axi.awready_q$_DFF_P_ is 11.3 um from its pin (10.0 allowed)``); the other project
checks passed. The register stood at (5.3, 3.5) um after detailed placement, as the port
register script had put it, and at (11.4, 5.7) um after the clock tree stage, whose
legalization made room for the cells that its repairs added. Sign-off's figures for the
record: setup +103.3 ps at SS, hold +11.8 ps at FF, ECO setup +58.9 ps at 1,066.7 ps, 614.5 mm
of wire, 4,432 um\ :sup:`2` of cells, static drop 0.73% and 0.76%, core clock skew 47.8 ps,
port skew 24.5 ps, 86.4 and 87.7 mW, no DRC violation.

Fix (commit 492c0c8): a hook after detailed placement holds every port register in place
(FIRM) through the clock tree and global route repairs; they may still change size or
threshold voltage.

Global route of that flow overflowed by 518 tracks on 499 gcell edges after the repairs (648
on 603 before them), against 296 on 292 without the hold, in the same place (the band between
x = 140 and 180 um, 288 tracks). Holding 600 cells changes where the clock tree stage puts its
1,692 hold buffers and everything after, so the two figures measure the placement's scatter
rather than an effect of the hold. To tell the two apart, a trial ran the flow of commit
492c0c8 to global route with the earlier macro script (banks 4 and 6 facing west, their west
channel blocked), at 6 threads:

.. list-table::
   :header-rows: 1

   * - Overflow, first route / after the repairs, tracks
     - Port registers free after legalization
     - Port registers held
   * - Banks 4 and 6 facing west
     - 648 / 576 (signed-off base)
     - 682 / 601 (trial)
   * - Banks 4 and 6 facing east, their west channel open
     - 342 / 296 (run 2)
     - 648 / 518 (run 3)

Turning the banks lowers the count in both pairs, by 280 and by 83 tracks after the repairs,
while a change elsewhere in the flow moves it by up to 220 tracks on one floorplan. The tree
stage read +49.8 ps of setup at 1,111.1 ps on that trial and +82.9 ps on run 3.

Run 3: commit 492c0c8, whole sign-off
-------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder, 53 minutes to the last
project check. The flow's final timing read setup +76.6 ps at 1,111.1 ps and +32.2 ps at
1,066.7 ps, hold +11.1 ps at the fast corner, and the hold round found no end under its margin
and changed nothing. The ECO gave SIGNOFF PASS (30 checks), its round touching nothing, and
``make project-checks eco-equiv eco-vt-check`` passed: scan shift through 8 chains and 4,402
flops, the four-state run, the floorplan check (65 items), the port register check (3.1 to
7.5 um, the flush register 32.6 um beside patch RAM 0), the clock check (SRAM clock leads 43.2
to 51.5 ps, port registers within 18.5 ps of their mean), the views check, static drop 0.74%
and 0.63% by the project's estimate, SLVT 5.12%, and the ECO netlist proved equal to the base.

The base failed its faults check: the planted port register case (``tests/cases/far_port_register.py``)
found no register given as PLACED in the DEF, since the flow now holds port registers as FIXED,
and sign-off counts a fault whose build fails as no catch:

.. code-block:: text

   ERROR faults       6 of 7 items passed, 85 s
         error port_register_far_from_pin: the fault's build failed, which is no catch [...]: no placed register u_decq.input_packet_q[2] in build/useq/6_final.def
   SIGNOFF FAIL useq (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS useq_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Fix (commit 4e9fda6): the case takes a register given as PLACED or FIXED. On the layout of run
3 it moved the register 60 um, and the port register check then failed with ``dec_packet[2]
register u_decq.input_packet_q\[2\]$_DFF_P_ is 64.6 um from its pin (10.0 allowed)``.

Run 4: commit 4e9fda6, sign-off of the base again on the layouts of run 3
--------------------------------------------------------------------------

``signoff run signoff/useq.toml -j 14 --record``, 25 minutes, on the same build.

.. code-block:: text

   PASS  slack        39 of 39 items passed
         setup/func/SS 0.089122 ns (at least 0), u_store.word_value[2]$_DFF_P_/QN to u_nxt.fetch_address_q[5]$_DFFE_PP_/D
         hold/func/FF 0.011395 ns (at least 0), u_decq.g_entry[6].packet_q[79]$_DFF_P_/QN to u_decq.g_entry[1].packet_q[79]$_DFF_P_/SI
   PASS  ir           2 of 2 items passed
         drop/VDD 0.66635 % (at most 2), 4.2 mV at u_store.g_patch[0].u_patch.u_macro (287.125, 25.512)
   PASS  drc          3 of 3 items passed
   PASS  faults       7 of 7 items passed, 93 s
   SIGNOFF PASS useq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Base of commit 4c2622c (layouts of 0904837)
     - Runs 3 and 4 (492c0c8, 4e9fda6)
   * - Functional setup at SS, 1,111.1 ps
     - +118.4 ps
     - +89.1 ps
   * - The same at the ECO period, 1,066.7 ps
     - +74.0 ps
     - +44.7 ps
   * - Hold at FF, both modes
     - +11.6 ps
     - +11.4 ps
   * - Wire length
     - 628.7 mm
     - 615.6 mm
   * - Standard cell area
     - 4,399.9 um\ :sup:`2`
     - 4,409.6 um\ :sup:`2`
   * - Power on the workload, base
     - 86.1 mW
     - 86.0 mW
   * - Static drop, worst rail
     - 0.77%
     - 0.67%
   * - Core clock skew, port skew
     - 45.9 ps, 20.9 ps
     - 45.3 ps, 24.3 ps
   * - SLVT share
     - 12.4%
     - 5.1%
   * - Global-route overflow after the repairs, tracks (gcell edges)
     - 576 (548)
     - 518 (499)

Setup at sign-off is 29 ps lower than on the earlier layouts, on the redirect loop into
``u_nxt.fetch_address_q``, and still leaves +44.7 ps at the ECO period, so the ECO round has
no work. The early global route of the placed design that CI runs finds 0.10% of the gcells
over the derated capacity horizontally and 0.01% vertically.

Run 5: release run from a clean clone of 6d03347
------------------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 6d03347 with an empty build
folder, standing where the sign-off command compares the locked limits, at the flow's 8
threads and 7 threads for each sign-off run; 53 minutes from synthesis to the last project
check.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS useq: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS useq_eco: 31 passed; not applicable: antenna, rebuilt, levels
   PASS: project checks
   ECO equivalence passed

Both reports say ``release: true``, and the record check compared the figures of runs 3 and 4
in ``runs/signoff.csv``. The routed DEF files and netlists of the base and the ECO, the SPEF,
and the LEF, Liberty, SPEF, netlist and SDC views are byte for byte those of run 3 (``cmp``);
the GDS files were not compared beyond ``cmp``, which finds them different.

CI (``.ci/run`` with an empty ``HOME``, in a fresh clone of 6d03347) passed in 934 s.

Open
----

- The overflow stays open at 518 tracks, now led by the odd line's and the patch match
  registers' nets in the band between x = 140 and 180 um. The placement's scatter, up to 220
  tracks between flows that differ in one detail, is as large as the floorplan's effect.
- The hold round repairs against the flow's own extraction, with a margin of 10 ps; the gap to
  sign-off's extraction was last measured pin by pin on an earlier layout.
