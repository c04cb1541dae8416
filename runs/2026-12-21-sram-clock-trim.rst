SRAM clock branches trimmed after detailed routing
==================================================

Runs: at commits 2285a2d and 055b3c9, the flow to GDS and the hand-off views, ``make eco``, a
whole ``signoff run`` of the base and of the ECO (``-j 7`` each, side by side, 41 to 43
minutes), and ``make project-checks eco-equiv eco-vt-check``, with the flow at 8 threads, on the
unchanged netlist. Before that, two trials of the new stage to the final report and the clock
check.

The miss
--------

On the layout of commit 6857316 the project's clock check failed on one macro:

.. code-block:: text

   u_store.g_bank[6].u_bank.u_macro: clock 241.6 ps, 283 driving registers at 312.9 ps, leads by 71.4 ps, 0 hold buffers on its inputs
   FAIL: u_store.g_bank[6].u_bank.u_macro clock leads its input registers by 71.4 ps, outside 30 to 70 ps

The tree stage aims each SRAM clock branch with the placement estimate. On the routed layout
the branches landed from 2 ps later to 28 ps earlier than aimed, a spread of 30 ps against a
window of 40 ps, and the two trials of the session before (clock wires estimated as M6, more
hold margin) only moved the miss to another bank. The error comes from the wires, which the
tree stage cannot know, so we now measure them.

Fix
---

A hook after detailed routing (``flow/scripts/sram_clock_trim.tcl``) extracts the routed
layout, measures each macro's lead the way the clock check does, and trims every branch outside
40 to 60 ps. For each, it tries the head in its three threshold voltages and the tail in
several sizes and three threshold voltages, timed on the branch's extracted wires, and keeps
the closest to 50 ps. The head's footprint does not change, so the tree net that it taps keeps
its wires. The tails are placed legally with every other cell held, their two nets are routed
again, and the loop repeats, three passes at most. Then the stage times hold on the SRAM inputs
at the fast corner and stops the flow on a miss.

The first trial read the leads on the extraction held in memory, and they came out 8 to 24 ps
below what the clock check reads from the final SPEF (bank 1 at 21.3 ps against 45.1 ps), so
it trimmed the wrong branches and the check failed on three banks. The same extraction written
to SPEF and read back, as the final report does, gives the clock check's figures to 0.1 ps,
and the stage now does that.

The first version (commit 2285a2d) could pick any tail from BUFx2 up and any threshold voltage.
It met the window with four BUFx2 tails and six LVT or SLVT buffers. A BUFx2 on the macro's
25 fF clock pin gives 146 ps of slew at the slow corner, against 76 ps with the tree stage's
BUFx4f. That layout passed the whole sign-off and every project check (setup +109.2 ps, hold
+10.9 ps, leads 45.1 to 58.0 ps), but we replaced it. Since commit 055b3c9 the tails start at
BUFx3 (about 100 ps), and a cell off RVT must bring the lead at least 2 ps closer to 50 ps.

.. code-block:: text

   pass 1: u_store.g_bank[6].u_bank.u_macro leads by 71.3 ps (BUFx12f_ASAP7_75t_R, BUFx4f_ASAP7_75t_R)
   pass 1: u_store.g_bank[6].u_bank.u_macro gets BUFx12f_ASAP7_75t_R and BUFx3_ASAP7_75t_R, lead 58.3 ps on the present wires
   pass 1: 6 branches trimmed, 6 tails placed and routed again
   pass 2: u_store.g_bank[6].u_bank.u_macro leads by 58.2 ps (BUFx12f_ASAP7_75t_R, BUFx3_ASAP7_75t_R)
   worst hold on the SRAM inputs at the fast corner: 36.1 ps at u_store.g_bank[4].u_bank.u_macro/wd_in[132]

One pass trimmed six branches, all with RVT cells, and the second found all ten inside the
window. No tapped tree net was routed again.

.. list-table::
   :header-rows: 1

   * - Lead at SS (ps)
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
   * - Before (6857316)
     - 66.8
     - 45.1
     - 66.0
     - 47.6
     - 66.8
     - 62.3
     - 71.4
     - 34.6
     - 57.7
     - 58.0
   * - First trim (2285a2d)
     - 48.1
     - 45.1
     - 48.5
     - 47.6
     - 52.8
     - 47.9
     - 49.2
     - 48.8
     - 57.7
     - 58.0
   * - RVT, BUFx3 or larger (055b3c9)
     - 52.2
     - 45.1
     - 52.4
     - 47.6
     - 52.8
     - 46.8
     - 58.3
     - 48.3
     - 57.7
     - 58.0

Whole sign-off
--------------

Both whole runs at commit 055b3c9 gave SIGNOFF PASS, the base with 28 checks and the ECO with
29, and every project check passed, the clock check included. The ECO round again touched no
instance, and its netlist was proved equal to the frozen one.

.. code-block:: text

   slack setup/func/SS: 0.10916 ns (at least 0), be_cond[6] to u_nxt.condition_q[6]$_DFF_P_/D
   slack hold/func/FF: 0.010983 ns (at least 0), u_entry.g_override[16].key_q[10]$_DFF_P_/QN to u_decq.g_entry[0].address_q[2]$_DFF_P_/SI
   ir drop/VDD: 0.8773 % (at most 2), 5.53 mV at sram_clkhead_6 (156.654, 102.87)
   SIGNOFF PASS useq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS useq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (6857316)
     - First trim (2285a2d)
     - RVT trim (055b3c9)
   * - Setup, func, SS
     - +109.2 ps
     - +109.2 ps
     - +109.2 ps
   * - Hold, func and shift, FF
     - +11.0 ps
     - +10.9 ps
     - +11.0 ps
   * - Worst hold on an SRAM input, FF (sign-off)
     - not among the ten worst
     - +40.2 ps
     - +40.2 ps (bank 4 write data)
   * - ECO setup at 1,066.7 ps
     - +73.8 ps
     - +73.8 ps
     - +73.8 ps
   * - SRAM clock leads
     - 34.6 to 71.4 ps
     - 45.1 to 58.0 ps
     - 45.1 to 58.3 ps
   * - Slew at the SRAM clock pins, SS (flow's extraction)
     - 76 ps
     - up to 146 ps
     - up to 100 ps
   * - Branch cells off RVT
     - 0
     - 6
     - 0
   * - Static drop, VDD
     - 0.88%
     - 0.93%
     - 0.88%
   * - Power on the workload's traffic
     - 85.9 mW
     - 85.9 mW
     - 85.9 mW
   * - Wire length at sign-off
     - 690.8 mm
     - 690.8 mm
     - 690.8 mm

Global routing is unchanged by the stage, which runs after it: 1,130 tracks of overflow on 1,066
gcell edges.

Where the overflow comes from
-----------------------------

Of the overflow, 1,062 tracks are horizontal. 729 tracks lie between x = 120 and 180 um, 481 of
them in the middle band (y = 85 to 115 um). We traced the drivers of the nets that the congestion
report names there. Read-data nets of the macros are 28% of the 14,027 net entries, led by banks
4 (762), 5 (726), 3 (622) and 1 (560), and the rest are mostly nets of synthesized gates.

Following ``rd_out[0]`` of bank 4 shows why pairing the banks by column did not shorten these
wires:

.. code-block:: text

   _29543_ AO221x1 A2 <- u_store.g_bank[4].u_bank.u_macro/rd_out[0] at (65.5, 2.2)
   _29543_ AO221x1 B2 <- u_store.g_bank[6].u_bank.u_macro/rd_out[0] at (65.5, 119.3)
   _29543_ AO221x1 C  <- _29542_ (AO332, banks 0, 2 and patch RAM 0) at (221.3, 90.2)
   _29543_ AO221x1 at (162.3, 90.7), Y -> u_store.even_line_q[0] at (171.6, 90.7)

Each line multiplexer bit is a chain of two gates. The eastern pair's gate (AO332, with its
patch RAM) stands at its column, but the western pair's gate is the last of the chain and
drives the line register, so the placer puts it beside the register in the middle of the band.
Moving it to its column would not help, since its third input would then come 150 um west and
its output go 100 um back. Each bit of the western pairs therefore crosses the middle columns
twice, whatever the gate's place, and only a different netlist structure would change that.
The RTL is frozen, so this stays open. ``doc/plan.rst`` no longer says that every pair's first
stage sits at its column.

The ECO round's own figure
--------------------------

The ECO round reads setup at +18.6 ps where sign-off reads +73.8 ps. Its worst path starts at
``scan_mode``, which the round leaves free, as the base flow does, so that hold repair sees the
shift paths. Sign-off holds ``scan_mode`` constant in each mode. With the functional constraints
as written, the same extraction reads +40.3 ps on ``u_steer.alloc_uop[159]``. The remaining
33 ps lie between the flow's extraction and sign-off's, as on earlier layouts.

Open and unchecked
------------------

- The trim moves SRAM clocks after the last hold repair. Sign-off reads the SRAM inputs at
  +40.2 ps of fast-corner hold, so nothing needed repair here. The stage times that hold
  itself (+36.1 ps with the flow's constraints) and stops the flow on a miss, which it did when
  the bound was raised to 100 ps for a test:

  .. code-block:: text

     Error: detail_route.tcl, 73 SRAM clock trim: hold on the SRAM inputs misses by -36.057022 ps

  It cannot repair such a miss.
- Slew at the SRAM clock pins reaches about 100 ps at the slow corner with BUFx3 tails. The
  kit's fakeram7 view allows 227 ps, and the clock check's 60 ps covers the registers only.
- A later layout whose branches need more than the tails can give stays outside the window
  after three passes, and then the clock check fails, as it should.
