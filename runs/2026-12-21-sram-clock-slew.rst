SRAM clock pin slew, and where the core clock skew comes from
=============================================================

Runs: at the commit that set the tails to BUFx4f and larger, the flow from detailed routing to
GDS and the hand-off views, ``make eco``, a whole ``signoff run`` of the base and of the ECO
(``-j 7`` each, side by side, 45 minutes with a trial running beside them),
``make project-checks eco-equiv eco-vt-check`` and ``make hold-gap``, with the flow at 8
threads on the unchanged netlist, placement and clock tree. Beside it, two trials on the clock
tree in a build of their own, neither kept, and a comparison of the register clock arrivals at
the tree stage and after routing.

The miss
--------

The SRAM clock trim may pick a BUFx3 tail to bring a macro's lead into its 40 to 60 ps window.
On the layout of commit 4c2622c it did so for banks 1 and 7, and a BUFx3 on the macro's 25 fF
clock pin gives 62.7 ps of slew at the typical corner, above the 60 ps that the registers get,
and 99.7 ps at the slow corner (sign-off's extraction). Sign-off passed that layout. We added the slew at every SRAM clock pin at the typical corner,
against the same 60 ps, to the project's clock check, and on that layout it fails:

.. code-block:: text

   u_store.g_bank[1].u_bank.u_macro: clock pin slew 62.7 ps at the typical corner
   FAIL: u_store.g_bank[1].u_bank.u_macro clock pin slew 62.7 ps at the typical corner, over 60 ps
   u_store.g_bank[7].u_bank.u_macro: clock pin slew 62.6 ps at the typical corner
   FAIL: u_store.g_bank[7].u_bank.u_macro clock pin slew 62.6 ps at the typical corner, over 60 ps
   FAIL: 2 clock checks failed

Fix
---

The trim now picks tails from BUFx4f up (``flow/scripts/sram_clock_trim.tcl``). The two
branches that took BUFx3 keep the tree stage's BUFx4f, and no faster cell brings them closer
to 50 ps, so they stay 1 to 2 ps outside the trim's window, within the clock check's 30 to
70 ps:

.. code-block:: text

   pass 3: u_store.g_bank[1].u_bank.u_macro leads by 61.3 ps (BUFx16f_ASAP7_75t_R, BUFx4f_ASAP7_75t_R)
   pass 3: u_store.g_bank[7].u_bank.u_macro leads by 60.1 ps (BUFx8_ASAP7_75t_R, BUFx4f_ASAP7_75t_R)
   2 branches still outside the window after the last pass
   worst hold on the SRAM inputs at the fast corner: 34.6 ps at u_store.g_bank[1].u_bank.u_macro/wd_in[62]

Banks 4 and 5 moved from BUFx3 SLVT to BUFx4f LVT tails. The other six branches are as before.

Slew is timed on sign-off's extraction of each layout with the functional constraints, and the
lead is the clock check's, at the slow corner.

.. list-table::
   :header-rows: 1

   * - Macro
     - Slew TT, before (ps)
     - after
     - Slew SS, before
     - after
     - Lead, before
     - after
   * - Bank 0
     - 24.2
     - 24.2
     - 33.3
     - 33.3
     - 48.4
     - 48.4
   * - Bank 1
     - 62.7
     - 48.4
     - 99.7
     - 76.3
     - 46.6
     - 61.4
   * - Bank 2
     - 23.3
     - 23.3
     - 32.3
     - 32.3
     - 47.8
     - 47.8
   * - Bank 3
     - 48.4
     - 48.4
     - 76.4
     - 76.4
     - 55.8
     - 55.8
   * - Bank 4
     - 49.0
     - 42.2
     - 71.2
     - 63.1
     - 50.2
     - 49.0
   * - Bank 5
     - 47.7
     - 40.9
     - 69.9
     - 61.8
     - 50.7
     - 49.5
   * - Bank 6
     - 27.9
     - 27.9
     - 39.4
     - 39.4
     - 47.1
     - 47.1
   * - Bank 7
     - 62.5
     - 48.2
     - 99.7
     - 76.1
     - 47.6
     - 60.2
   * - Patch 0
     - 48.8
     - 48.8
     - 76.9
     - 76.9
     - 54.8
     - 54.8
   * - Patch 1
     - 38.3
     - 38.3
     - 55.2
     - 55.2
     - 51.6
     - 51.6

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS useq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS useq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Sign-off of the new layouts gives SIGNOFF PASS for the base (29 checks) and for the ECO (30),
with every figure that ``runs/signoff.csv`` records unchanged: setup +118.4 ps at 1,111.1 ps,
+74.0 ps at 1,066.7 ps, hold +11.6 ps at FF, 86.1 mW. The two earlier macros gain hold on
their inputs, and the least SRAM input hold at sign-off rises from +34.9 to +41.4 ps at
``u_store.g_bank[1].u_bank.u_macro/wd_in[62]``. Every project check passes, the clock check with
SRAM clock pin slews of 23.2 to 48.7 ps at the typical corner on the flow's extraction. At the
slow corner four pins still see 76 to 77 ps, within the fakeram7 view's 227 ps.

Core clock skew
---------------

The clock check reads 45.3 ps of skew on ``core_clk`` at SS (288.6 to 333.8 ps), and sign-off
45.9 ps, where the tree stage reported a tree of 16.6 ps and warned that routing may add
22.9 ps. We timed every register's clock arrival at the tree stage (placement estimate) and on
the routed layout (flow extraction). Routing moved them by -17 to +18 ps. The port registers at
the die's edges came out earliest, ``u_steer.flush_q`` at 288.6 ps against 302.8 ps estimated
and the decode input registers on the west edge 13 to 14 ps early, and the next-address and
patch match registers in the middle of the band latest, 10 to 13 ps late
(``u_nxt.read_address_q``, ``u_nxt.match_enable_q`` up to 325.9 ps). The registers behind clock
gates spread no more than the others once routed: the 3,356 of them (decode queue entries,
patch match and override registers, line registers, staging line) arrive at 297.6 to 333.8 ps,
the 937 ungated registers at 288.6 to 325.9 ps.

Two trials, in a build of their own, did not reduce it:

- The platform estimates clock wires at 51 ohm/um, while the routed tree averages about
  23 ohm/um (43% of its 13.7 mm on M6 and M7). With ``set_wire_rc -clock -layer M5`` before
  the tree, the tree came out identical (16.6 ps, 12,694 um of wire), since the router prices
  clock trunks by the layers that it will route them on, as its log states, not by that
  estimate. The run was stopped in detailed routing.
- Evening out the routed tree after detailed routing, with a skew limit of 25 ps, kept one
  round that changed 314 clock cells and connections. The repair's own skew figure, which
  counts otherwise than the clock check, stayed at 102.2 ps (101.5 ps before), and the flow's
  fast-corner hold fell from +11.9 to +2.1 ps. Not kept.

The skew stays, as the README lists it. Port registers keep within 22.0 ps of the mean.

Unchecked
---------

- The trial runs were not signed off, and the routed trial was timed by the flow only.
- The arrival comparison rests on the flow's own extraction at the slow corner, midway between
  early and late arrival, as the clock check reads it.
