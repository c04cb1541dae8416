Banks paired by column, and more hold margin on the SRAM inputs
===============================================================

Runs: trials of the flow to global route and to the final report, then ``make gds views`` and
``make eco`` at commits 8b9c3e0 and 6857316 with a whole ``signoff run`` of the base and the
ECO on each, and sign-off's ``slack`` check alone on the trial of commit c556dc0. All flow runs
at 8 threads, on the unchanged netlist.

Congestion in the middle band
-----------------------------

Global route of the signed-off base ended with 1,916 tracks of overflow on 1,777 gcell edges,
none of them short of tracks, and detailed routing cleaned them up. The overflow was almost all
horizontal, in the middle band and over the west bank columns, around x = 100 to 140 um:

.. code-block:: text

   M4     975011   248536   25.49%   3 / 0 / 592
   M6     961291   397053   41.30%   2 / 0 / 1051
   Total 6544980  1260087   19.25%   7 / 5 / 1916

The router put the tightest gcell, at (131.1, 103.7) um, at 110% of what detailed routing can
fill, and 1.7% of the die above 100%.

A third of the net hits in the congestion report were read-data nets of banks 0, 1, 4 and 5.
Tracing ``rd_out[0]`` of each macro to its loads shows how synthesis built the line
multiplexers: one gate per bit takes banks 0 and 2 and patch RAM 0, one takes banks 4 and 6,
one takes banks 1 and 3 and patch RAM 1, and one takes banks 5 and 7. With banks 0 to 3 along
the south edge in index order, banks 0 and 2 stood two columns apart, and so did every other
pair. The gates went to the east member of each pair, so the 1,024 read-data wires of banks 0,
1, 4 and 5 all crossed the second column.

Over a macro, M1 to M4 are blocked and M6 is the only horizontal signal layer. The M6 straps,
every 5.4 um, took about a seventh of its tracks.

Fix
---

The macro script now finds the pairs in the netlist (two banks pair when their ``rd_out[0]``
pins drive a common cell) and stands each pair in one column, one bank on each edge. The pairs
whose gates also take a patch RAM stand next to the patch column. From west to east the columns
hold banks 4 and 6, 5 and 7, 1 and 3, and 0 and 2. The M6 straps stand every 10.8 um.

.. list-table::
   :header-rows: 1

   * - At global route
     - Signed-off base
     - Pairs
     - Pairs, M6 at 10.8 um
   * - Overflow, tracks (gcell edges)
     - 1,916 (1,777)
     - 1,346
     - 926 (865)
   * - Die area above 100% of routable
     - 1.7%
     - 1.2%
     - 0.9%
   * - Wire length
     - 812.9 mm
     - 779.3 mm
     - 776.4 mm
   * - Setup after the tree, at 1,111.1 ps
     - +73.1 ps
     - +81.5 ps
     - +71.0 ps
   * - Own drop estimate, VDD
     - 0.85%
     - 0.77%
     - 1.09%

Both changes went in together (commit 8b9c3e0).

Hold on bank 4
--------------

The whole sign-off of that layout gave SIGNOFF PASS for the base and the ECO, with setup at
+117.2 ps and 0.89% of drop, but fast-corner hold had fallen from +9.3 ps to +1.2 ps, on a
write-data pin of bank 4:

.. code-block:: text

   slack hold/func/FF pass 0.001182 ns (at least 0), u_csr.u_core.g_staging[0].staging_word[15]$_DFF_P_/QN to u_store.g_bank[4].u_bank.u_macro/wd_in[15]

   0.1656 ^ u_csr.u_core.g_staging[0].staging_word[15]$_DFF_P_/CLK
   0.2335 v u_store.g_bank[4].u_bank.u_macro/wd_in[15]               data arrival
   0.0835 ^ sram_clkhead_4/Y (BUFx12f_ASAP7_75t_R)
   0.1793 ^ sram_clktail_4/Y (BUFx4f_ASAP7_75t_R)
   0.1819 ^ u_store.g_bank[4].u_bank.u_macro/clk
   0.2323   data required time (50 ps of library hold)

Bank 4 now stands in the southwest corner, and its clock branch runs about 190 um from the
tree's root. At the slow corner it led its input registers by 32 ps, but at the fast corner it
came 16 ps after them. The flow's own extraction read the same path at +11.3 ps, with the bank
clocked at 173.5 ps instead of 181.9 ps, so the flow had seen no reason to repair it.

We first tried repeaters in the branches (commit c556dc0), taking the long wire to be the part
of the delay that does not shrink at the fast corner. Sign-off's slack check read +10.8 ps, but
bank 4 was still clocked at 180 ps at the fast corner. The gain came from another placement of
the write-data paths, and the repeaters had made the slow corner's arrivals later, so that six
macros led their registers by only 13 to 27 ps. That change was taken back (commit ca80206), and
the margin below went in at commit 6857316.

The flow's constraints now carry 18 ps of hold uncertainty at the macro clock pins, the 8 ps of
the specification plus the 10 ps by which the two extractions differed, so that the repairs at
the tree and at global route pad these inputs. Sign-off's constraints are unchanged. Sign-off's
slack check on the result read +11.0 ps of hold, on a scan input of the queue, and no SRAM input
among the ten worst paths.

Whole sign-off
--------------

Both whole runs at commit 6857316 gave SIGNOFF PASS, the base with 28 checks and the ECO with
29, and the ECO round again touched no instance. The first whole runs of the repeater trial were
stopped part way, once the clock check had failed on that layout.

.. code-block:: text

   slack setup/func/SS pass 0.10916 ns (at least 0), be_cond[6] to u_nxt.condition_q[6]$_DFF_P_/D
   slack hold/func/FF pass 0.010984 ns (at least 0), u_entry.g_override[16].key_q[10]$_DFF_P_/QN to u_decq.g_entry[0].address_q[2]$_DFF_P_/SI
   ir drop/VDD pass 0.88302 % (at most 2), 5.56 mV at sram_clkhead_6 (156.654, 102.87)
   SIGNOFF PASS useq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   (ECO, at 1,066.7 ps)
   slack setup/func/SS pass 0.07383 ns (at least 0), u_nxt.counter_q[49]$_DFF_P_/QN to u_nxt.counter_one_q[3]$_DFF_P_/D
   SIGNOFF PASS useq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off base (7a9e971)
     - Pairs, M6 at 10.8 um (8b9c3e0)
     - With the SRAM hold margin (6857316)
   * - Setup, func, SS
     - +137.1 ps
     - +117.2 ps
     - +109.2 ps
   * - Hold, func, FF
     - +9.3 ps
     - +1.2 ps (bank 4 write data)
     - +11.0 ps (scan input of the queue)
   * - ECO setup at 1,066.7 ps
     - +92.7 ps
     - +72.8 ps
     - +73.8 ps
   * - Global-route overflow, tracks (gcell edges)
     - 1,916 (1,777)
     - 926 (865)
     - 1,130 (1,066)
   * - Wire length at sign-off
     - 725.5 mm
     - 691.5 mm
     - 690.8 mm
   * - Hold buffers (clock report)
     - not counted
     - 2,320
     - 3,003
   * - Static drop, VDD
     - 0.79%
     - 0.89%
     - 0.88%
   * - Power on the workload's traffic
     - 86.0 mW
     - 85.9 mW
     - 85.9 mW
   * - SLVT share
     - 13.5%
     - 9.0%
     - 8.6%

The margin cost 683 hold buffers and 8 ps of setup against the layout without it, and global
routing overflowed on 1,130 tracks instead of 926, still 41% below the signed-off base. The
round's own extraction reads ECO setup at +18.6 ps where sign-off reads +73.8 ps.

Two trials on the SRAM clock aim
--------------------------------

Two more trials aimed at the clock check's miss, with the flow to GDS and the clock check, and
sign-off's slack check on the first. Neither was kept, and this layout stands.

The placement estimate that aims the branches prices clock wire at 51 ohm/um, while the long
branches route mostly on M6 and M7 at 12 to 13 ohm/um. On this layout the branches that tap the
tree's root reached their macros 12 to 28 ps sooner than estimated, and those on leaf nets
within 3 ps. With the clock wires estimated as M6 and no allowance for routing, every macro led
its registers by 43.6 to 68.4 ps and the clock check passed, but sign-off's fast-corner hold fell
to +3.9 ps (setup +124.8 ps), on a scan input of the queue that the flow read at +9.1 ps. With
the hold margin raised from 15 to 20 ps as well, the flow read +12.2 ps of hold at the fast
corner, but bank 7 then led by 70.6 ps, and the flow added 3,388 hold buffers. The leads still
came out up to 20 ps ahead of the estimate, spread over about 25 ps, against a window of 40 ps.
We stopped there, since each trial moved the miss rather than removing it.

Open and unchecked
------------------

- The project's clock check fails on bank 6, whose clock leads its input registers by 71.4 ps
  at SS, 1.4 ps past the 30 to 70 ps that the check allows (``signoff/pending``; closed by the
  trim of ``2026-12-21-sram-clock-trim.rst``). The routed
  branches arrive from 2 ps later to 28 ps earlier than the placement estimate that aims them,
  and the aim allows for 10 ps. The other nine macros lead by 34.6 to 66.8 ps. All other project
  checks passed: scan shift through the eight chains, the four-state run, the Vt share, the
  floorplan check (62 items), the drop estimate (1.03%) and the ECO's equivalence.
- The 10 ps of SRAM margin is the gap measured on one path of one layout. It is not derived
  from the two extractions, and it may not cover another layout's branches.
- The hold margin at the fast corner is 11.0 ps. Flat timing one level up, with the core's own
  extraction, can take a few picoseconds of it.
