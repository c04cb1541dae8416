SLVT share between the layouts of 492c0c8 and 126f48c
=====================================================

Between the layouts of 492c0c8 and those of 126f48c the SLVT share rose from 5.1% to 15.5% and
setup at SS from +89.1 to +132.7 ps, which no target asked for. Runs: no new settings. We read
the stage DEFs, logs and reports of ``make signoff`` of 7d34d87 (the layouts of 126f48c, called
``useq-s7`` below) and its sign-off power table, and rebuilt two earlier commits with ``make
gds`` at the flow's 8 threads, each from a clean checkout into an empty build folder. The
scripts named below are in ``runs/trials/slvt-share/``.

.. list-table::
   :header-rows: 1

   * - Build folder
     - Commit
     - Flow inputs
     - Reproduces
   * - ``useq-492``
     - 492c0c8
     - before the four changes
     - flow setup +76.6 ps at 1,111.1 ps, hold +11.1 ps, overflow 518 tracks after the
       repairs, SLVT 5.12%, as recorded for these layouts
   * - ``useq-d979``
     - d979eaa
     - the placer's routability target alone
     - flow setup +126.9 ps, overflow 253 / 223 tracks, SLVT 17.2%, as the trial of that
       target recorded at 7 threads ("Placement for routes, SRAM clock heads and the hold
       round's margin", Placement target)
   * - ``useq-s7``
     - 126f48c
     - all four changes
     - the layouts signed off before this record (not rebuilt)

The second rebuild was needed because two of the four changes act before the stage that placed
the cells, and a rebuild of d979eaa separates them. Its 3_3_place_gp and 3_place DEFs are byte
for byte those of ``useq-s7``, so the SRAM clock head change (4b97a2a) first acts at the clock
tree. Every SLVT count below is ``scripts/vt_share.py`` on the stage DEF, or the same count
by instance name with ``stage_diff.py`` and ``slvt_origin.py``.

The step
--------

The SLVT cells were placed by the setup repair of the global route stage (``repair_timing`` in
``5_1_grt``, on the global routes' parasitics). Between ``4_cts.def`` and ``5_1_grt.def`` of
``useq-s7`` the SLVT count rose from 2,986 to 4,926: 1,441 cells went from LVT to SLVT and 500
from RVT, and 414 new repair buffers and remapped cells are SLVT, against 159 cells swapped
out of SLVT and 256 removed. Of the 4,933 SLVT cells of the final layout, 2,355 have been SLVT
without a break since that step, 1,190 since the clock tree stage, 793 since global placement
and 568 since synthesis. The other steps after global placement add little in net: the repair
before detailed placement 165 cells, the clock tree stage 298 (its repairs swap many cells both
ways), the SRAM clock trim 7 (two heads and five tails), and the hold round after routing none
(its report reads 4,933 SLVT cells before and after it, 18 hold buffers added, all RVT).

In ``useq-492`` the same step went the other way, from 2,695 to 1,613 SLVT cells. The logs of
the step show why:

.. code-block:: text

   useq-492 (492c0c8), 5_1_grt.log
   [INFO RSZ-0094] Found 24 endpoints with setup violations.
           0 | ... |  -52.391 |     -852.6 |     24 | u_steer.error_line_q\[2\]$_DFF_P_/D
          1s | ... |  -17.096 |     -491.3 |     46 | u_entry.g_override\[13\].u_address_gate.u_cell/SE
          2b | ... |    6.158 |       -2.8 |      2 | u_decq.input_valid_q$_DFF_P_/D
       final | ... |   19.852 |        0.0 |      0 | u_nxt.fetch_address_q\[7\]$_DFFE_PP_/D
   [INFO RSZ-0051] Resized 12423 instances: 3404 up, 0 up match, 1452 down, 7567 VT

   useq-s7 (126f48c), 5_1_grt.log
   [INFO RSZ-0094] Found 66 endpoints with setup violations.
           0 | ... | -123.757 |    -2096.6 |     66 | u_csr.u_core.read_data_q\[15\]$_DFFE_PP_/D
          1s | ... |  -39.790 |     -450.8 |     58 | u_csr.u_axi.request_q$_DFF_P_/D
     ...  (rows 2b to 8b kept at -39.6 to -39.3 ps, the others taken back)
       final | ... |  -22.483 |      -77.4 |      6 | u_csr.u_axi.request_q$_DFF_P_/D
   [INFO RSZ-0051] Resized 7821 instances: 3602 up, 0 up match, 681 down, 3538 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO LPN-0116] The worst path runs from scan_mode to u_csr.u_axi.request_q$_DFF_P_/D, with slack -15.053.

The repair sizes all cells together before detailed routing, "for slack and area, whichever
ends fail: most of these are on paths that met" (RSZ-9969). With the placer's target, the tree
stage's netlist met global routes 123.8 ps short at 1,066.7 ps (134.6 ps in ``useq-d979``)
instead of 52.4 ps. Over the stage the sizing moved 1,941 cells from LVT or RVT to SLVT in
``useq-s7`` and 2,879 in ``useq-d979``, most of them in the first pass (4,759 of 7,821 resized
cells in ``useq-s7``, 5,537 of 5,881 in ``useq-d979``). After that pass the worst end is the AXI
request register, reached from ``scan_mode`` through a port budget of 25% of the ``axi_clk``
period, which sizing cannot move. The later steps gained less than a picosecond on it or were
taken back, and the repair stopped with the warning above. In ``useq-492`` the ends met after
the second step, and the further passes, which size for area once the ends meet, left the stage
with 1,342 cells taken out of SLVT and 295 put in.

The repair works against the flow's view: the functional constraints at the ECO period of
1,066.7 ps with ``scan_en`` and ``scan_mode`` left free. Sign-off holds both scan controls at 0
and times 1,111.1 ps, so the path that stopped the repair is not one that sign-off sees. The
period is not what made the repair large, though. Timed again with a global route of our own at
one thread (``grt_timing.tcl`` in the layout tool, overflow 238 to 279 tracks against the flow's 276, so close but not the same
routes), the tree stage's netlist of ``useq-s7`` misses by 105.2 ps at 1,111.1 ps with the scan
controls held (36 ends, TNS -1,259 ps), and by 140.6 ps in the flow's view (54 ends), worst at
``u_csr.u_core.read_data_q[15]``. On that path from ``u_csr.u_core.address_q[3]`` the launch
clock arrives 60 ps after the capture clock, and two INVx1 repeaters in a row take 225 ps. The
same timing of ``useq-492`` reads 50.8 ps at 1,111.1 ps and 49.7 ps in the flow's view. The ends that missed
were the CSR read data, ``u_steer.error_line_q``, ``u_steer.alloc_uop`` and
``u_nxt.fetch_address_q``; after the repair, the flow's view of ``useq-s7`` reads +3.0 ps
(``u_csr.u_axi.request_q``) and the functional view at 1,111.1 ps +58.6 ps.

Which change
------------

The routability target (d979eaa) accounts for the rise. On its own it took the final share from
5.12% to 17.21% (1,614 to 5,489 cells), and the difference arises at the same step: before it
``useq-d979`` had 184 SLVT cells fewer than ``useq-492``, after it 3,872 more. The
SRAM clock heads (4b97a2a) changed the clock tree and the repairs after it, and the global
route stage ended at 4,926 SLVT cells instead of 5,485, 559 fewer; the layouts of 4b97a2a,
b88e118 and 126f48c share everything up to detailed routing. The hold round's margin (b88e118)
added no SLVT cell on these layouts. The trim's new aim (126f48c) left 7 SLVT heads and tails
where the old aim left 1 on the layout of 492c0c8 and 4 on that of d979eaa.

.. list-table:: SLVT cells and share by stage (``vt_share.py``)
   :header-rows: 1

   * - Stage DEF
     - ``useq-492`` (492c0c8)
     - ``useq-d979`` (d979eaa)
     - ``useq-s7`` (126f48c)
   * - ``synth.v``, ``2_floorplan``
     - 1,247 (5.41%)
     - 1,247 (5.41%)
     - 1,247 (5.41%)
   * - ``3_1_place_gp_skip_io``
     - 1,247 (5.39%)
     - 1,247 (5.39%)
     - 1,247 (5.39%)
   * - ``3_3_place_gp``
     - 2,523 (8.99%)
     - 2,523 (8.99%)
     - 2,523 (8.99%)
   * - ``3_place``
     - 2,618 (9.29%)
     - 2,688 (9.46%)
     - 2,688 (9.46%)
   * - ``4_cts``
     - 2,695 (8.86%)
     - 2,511 (8.25%)
     - 2,986 (9.81%)
   * - ``5_1_grt``
     - 1,613 (5.11%)
     - 5,485 (17.20%)
     - 4,926 (15.45%)
   * - ``5_route``, ``6_final``
     - 1,614 (5.12%)
     - 5,489 (17.21%)
     - 4,933 (15.46%)

At global placement the 628 port buffers come in as BUFx3 SLVT, and after the step one of them
is still SLVT. The three builds have the same Vt counts up to that stage, since the routability
target moves cells but does not size them.

.. list-table:: Repair counts from the stage logs
   :header-rows: 1

   * - Step
     - ``useq-492`` (492c0c8)
     - ``useq-d979`` (d979eaa)
     - ``useq-s7`` (126f48c)
   * - Repair before detailed placement (``3_4``)
     - 136 resized, 136 buffers
     - 249 resized, 359 buffers
     - 249 resized, 359 buffers
   * - Tree stage setup repair, start
     - 34 ends, -49.6 ps
     - 167 ends, -97.2 ps
     - 177 ends, -99.5 ps
   * - Tree stage setup repair, resized (Vt swaps)
     - 21,564 (15,633)
     - 25,395 (17,789)
     - 30,596 (22,169)
   * - Tree stage end, hold buffers
     - +31.2 ps, 1,620
     - -7.0 ps (RSZ-0062), 1,599
     - -5.2 ps (RSZ-0062), 1,611
   * - Global route setup repair, start
     - 24 ends, -52.4 ps
     - 78 ends, -134.6 ps
     - 66 ends, -123.8 ps
   * - Global route setup repair, resized (Vt swaps)
     - 12,423 (7,567)
     - 6,255 (3,345)
     - 7,824 (3,539)
   * - Global route end, hold buffers
     - +19.9 ps, 827
     - +2.0 ps after a third call, 1,092
     - -15.1 ps (RSZ-0062), 1,166
   * - SLVT cells across the global route stage
     - 2,695 to 1,613
     - 2,511 to 5,485
     - 2,986 to 4,926
   * - Hold round after routing
     - nothing added
     - 1 buffer
     - 18 buffers, 7 resized, no SLVT

Slacks in this table are the repair's own, at 1,066.7 ps with the scan controls free.

Where the cells sit
-------------------

We followed each final SLVT cell's fan-out through combinational cells to the registers,
macro pins and ports it reaches, and its fan-in back to where it starts (``slvt_paths.py`` on
``6_final.def``), and gave each cell to the first group below that it matches. None sits in
the core clock tree or is a hold buffer on the layouts of 492c0c8 and 126f48c.

.. list-table:: Final SLVT cells by group
   :header-rows: 1

   * - Group
     - ``useq-492`` (492c0c8)
     - ``useq-d979`` (d979eaa)
     - ``useq-s7`` (126f48c)
   * - SRAM clock branch heads and tails
     - 1
     - 4
     - 7
   * - ``scan_en`` distribution to scan enables (fan-in from ``scan_en`` alone)
     - 283
     - 436
     - 432
   * - Into ``u_nxt.fetch_address_q`` or ``u_nxt.fetch_cut_q``
     - 927
     - 2,911
     - 2,955
   * - Into ``u_steer`` registers (``alloc_uop``, ``error_line_q``, ``packet_q``)
     - 226
     - 719
     - 509
   * - Into ``u_csr.u_core.read_data_q``
     - 28
     - 337
     - 246
   * - Into SRAM macro inputs
     - 36
     - 463
     - 299
   * - Into ``u_decq.g_entry`` registers
     - 22
     - 385
     - 263
   * - Into ``u_entry`` override registers
     - 8
     - 63
     - 10
   * - Other
     - 83
     - 171
     - 212
   * - All
     - 1,614
     - 5,489
     - 4,933

By kind, the 4,933 SLVT cells of ``useq-s7`` are 2,664 synthesized gates, 2,134 repair buffers
and remapped cells, 127 registers, 7 SRAM clock branch cells and 1 port buffer (492c0c8: 881,
692, 38, 1 and 2). The largest group is the redirect loop into the fetch address, whose cells
start mostly at the patch match registers (``u_nxt.g_match[*].line_q``,
``u_nxt.match_enable_q``), the window registers, ``u_store.word_value`` and the queue head. It
is the path that sign-off reads worst on both layouts (``u_store.word_value[2]`` to
``u_nxt.fetch_address_q[5]`` at +89.1 ps on 492c0c8, ``u_nxt.window_next_line_q[0]`` to
``u_nxt.fetch_address_q[7]`` at +132.7 ps on 126f48c). That suggests the 43.6 ps of setup
that no target asked for came with these cells, though we did not time the layout with them at
their earlier Vt. The 432 cells on the ``scan_en`` distribution repair paths that exist only
in the flow's view, and 272 of them date from the tree stage.

What they cost
--------------

Leakage by threshold voltage at the slow corner. The sign-off column sums the per-instance table
of the base's sign-off power run (the power folder's instance table, summed by ``leak_by_vt.py``, the
workload's activity and SS parasitics), which adds up to the report's 1.8517 mW of leakage. The
sign-off power run does not exist for the rebuilt layouts, so they have no sign-off figure. The
other columns are OpenROAD's power of each build's ``6_final.def`` with the SS Liberty files,
default activity and no parasitics (``leak_flow.tcl``). This is the flow's view, not
sign-off's. It reads the SLVT cells of 126f48c 23% below sign-off, because ASAP7 leakage depends
on the cells' input states, which the workload sets.

.. list-table:: Leakage at SS, mW
   :header-rows: 1

   * - Cells
     - Sign-off, ``useq-s7`` (126f48c)
     - OpenROAD, ``useq-492`` (492c0c8)
     - OpenROAD, ``useq-d979`` (d979eaa)
     - OpenROAD, ``useq-s7`` (126f48c)
   * - SLVT
     - 0.4455 (4,933 cells)
     - 0.1096 (1,614)
     - 0.3847 (5,489)
     - 0.3439 (4,933)
   * - LVT
     - 0.0777 (5,662)
     - 0.0666 (5,381)
     - 0.0654 (5,108)
     - 0.0715 (5,662)
   * - RVT
     - 0.0394 (21,308)
     - 0.0416 (24,557)
     - 0.0355 (21,294)
     - 0.0358 (21,308)
   * - SRAM macros (10)
     - 1.2890
     - 1.2890
     - 1.2890
     - 1.2890
   * - All
     - 1.8517
     - 1.5067
     - 1.7746
     - 1.7402

On the same method, the change from 492c0c8 to 126f48c adds 0.234 mW of SLVT leakage and
doubles the standard cells' leakage (0.218 to 0.451 mW). Whole leakage rises by 15%. On
sign-off's reading, the SLVT cells of 126f48c leak 79% of the standard cells' 0.563 mW and 24%
of the block's leakage. On OpenROAD's reading an SLVT cell leaks about 0.07 uW at SS (0.09 uW on
sign-off's), against 0.013 uW for LVT and 0.0017 uW for RVT. Leakage is 2% of the 86.6 mW that
sign-off reads on the workload. The recorded totals were 86.0 mW for 492c0c8 and 86.6 mW for
126f48c, and that difference holds switching power too.

Not checked
-----------

- Sign-off was not run on the rebuilt layouts, so their leakage is the flow's OpenROAD figure
  only. No TT or FF leakage was computed.
- The layouts of 4b97a2a and b88e118 were not rebuilt. We take the effect of the SRAM clock heads
  as the difference between ``useq-d979`` and ``useq-s7`` at the global route stage, since the
  two later changes act only after detailed routing. The b88e118 trim's SLVT count was not read.
- The timing of the tree stage's netlist on global routes used a global route of our own at one
  thread, not the flow's routes, so its slacks are near the flow's (-140.6 against -123.8 ps)
  but not equal.
- The groups follow structural fan-out and fan-in, not timing paths. A cell that reaches several
  groups counts in the first that it matches.
- Why the first sizing pass chose SLVT over a larger size, cell by cell, was not traced, nor
  how much setup the SLVT cells give on the fetch address paths.
- The SLVT share has moved by draw before: 5.1% to 18.3% on earlier layouts in the records, and
  14.3% and 12.9% with placer seeds 2 and 3 of the adopted flow ("Placer draws 2 and 3 through
  sign-off", Results). Only the draw of 492c0c8 was rebuilt on the old flow, so how often the old flow's global route
  repair closes and recovers as it did there is not known.
