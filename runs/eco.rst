Timing ECO to 937.5 MHz
=======================

The ECO raises the core clock of the routed base from 1,111.1 ps to 1,066.7 ps (AXI clock
2,133.4 ps) without a new netlist. ``make eco`` runs ``eco/eco_round.tcl`` on the routed base
database, round by round into ``build/eco/roundN/``, and leaves the last round's database,
DEF, netlist and GDS as ``build/eco/useq_eco.*``. Sign-off is ``signoff/useq_eco.toml``, which
reads the functional constraints with ``core_period`` set to 1066.7, so that the clocks and
every port budget scale with the period.

How a round works
-----------------

A round reads the routed database and its parasitics (its own extraction, or sign-off's
``parasitics/SS.spef`` through ``ECO_SPEF``), reads the functional SDC at the ECO period and
then repairs in this order:

#. setup, by sizes, threshold voltages and pin swaps;
#. setup by buffering, only where the first step left a miss;
#. hold, only at ends that miss the hold margin.

Clock tree cells are held with ``set_dont_touch``. Unchanged cells are locked for the detailed
placement, so that only new and resized cells move. Every net whose pins changed or moved loses
its wires, and the incremental global route and the detailed router wire them again before
the fill is placed anew. A round counts the cells added, removed, resized and moved, together
with those of the rounds before it, the way sign-off's ``frozen`` figures count them. Past 3%
of the cells it stops and writes nothing. Where the SLVT share could pass 35% within that
budget, the round gets no SLVT cells at all. ``make eco-equiv`` proves each round's netlist
equal to the frozen netlist of the start, register by register and with the scan chains, and
``make eco-vt-check`` counts the SLVT share of the last round.

Rounds on the routed base
-------------------------

The base is the one of the whole base sign-off with the M8 and M9 straps at a pitch of
21.6 um.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS, TNS at SS (ps)
     - Setup WNS, TNS at FF (ps)
     - Hold WNS, TNS at SS (ps)
     - Hold WNS, TNS at FF (ps)
     - Cells touched
     - SLVT share
   * - 0 (sign-off of the base)
     - +46.6, 0
     - +259.9, 0
     - +8.8, 0 (functional +30.2)
     - +0.5, 0 (functional +4.3)
     - 0
     - 5.79%
   * - 1 (round's own extraction)
     - +31.8, 0
     - +235.6, 0
     - +30.8, 0
     - +7.2, 0
     - 0 of 30,563
     - 5.79%
   * - 1 (whole sign-off)
     - +46.6, 0
     - +259.9, 0
     - +8.8, 0 (functional +30.2)
     - +0.5, 0 (functional +4.3)
     - 0 (``eco_touched_pct`` 0.0)
     - 5.79%

Round 0 is sign-off's own timing of the base at 1,066.7 ps (``--only slack,electrical``). The
rounds' figures are those of the round's own extraction after detailed routing, with the scan
controls left free as in the base flow, so that the shift paths are repaired too.

Sign-off's hold figures are the worst of both modes, with the functional mode's in brackets.
The round's own extraction reads setup 15 ps worse and fast-corner hold 3 ps better than
sign-off. With sign-off's SPEF (``ECO_SPEF``) the round read the base's fast-corner hold exactly
as sign-off did (+4.3 ps), so that is the choice when hold is tight.

Why the base already meets the ECO period
-----------------------------------------

The base flow repairs at the ECO period (``REPAIR_PERIOD_PS`` = 1066.7 in the flow include),
while its committed constraints and sign-off stay at 1,111.1 ps. The routed base therefore meets
1,066.7 ps before any ECO edit, and the round has nothing to repair and leaves every cell as it
was. The worst setup path at the slow corner is the redirect loop into the fetch address:

.. code-block:: text

   pass setup/func/SS: 0.046597 ns (at least 0), u_store.word_value[5]$_DFF_P_/QN to u_nxt.fetch_address_q[5]$_DFFE_PP_/D
   pass hold/func/FF: 0.004337 ns (at least 0), u_decq.g_entry[3].address_q[0]$_DFF_P_/QN to u_decq.g_entry[1].address_q[0]$_DFF_P_/SI
   pass hold/shift/FF: 0.000517 ns (at least 0), scan_in[7] to u_csr.u_axi.rdata_q[9]$_DFFE_PP_/SI

Sign-off of round 1
-------------------

Run: ``make eco`` on that base, then ``signoff run signoff/useq_eco.toml --record -j 8``,
35 minutes. The round's netlist was proved equal to the frozen one by ``make eco-equiv``
(``EQUIVALENT (exit 0)``, mode strict, register by register), and sign-off's own ``equiv`` and
``rtl`` passed too. Slack, electrical, clocks, frozen (no change of ports, pins, outline, logic
or clock tree), routing, DRC, LVS and the goals passed, with 0 of 30,553 placed cells touched.

.. code-block:: text

   FAIL  sdc          22 of 23 items passed, 890 s
           fail target/axi_clk: 2.1334 ns (at most 2.1333), the shortest period of any mode, against the design's target_ns
   FAIL  gatesim      12 of 24 items passed, 1337 s
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: [10002 ps] cycle 9, test workload: scan_out=5a, expected 0
   ERROR power        0 of 1 items passed, 1023 s
   ERROR ir           0 of 1 items passed, 1023 s
   SIGNOFF FAIL useq_eco (not signed off): 25 passed; failed: gatesim, power, ir, sdc

The SDC makes the AXI clock twice the core period, 2,133.4 ps at 1,066.7 ps, while the ECO's
design file gave 2.1333 ns. The design file now gives 2.1334 ns for both the period and the
target, and ``--only sdc`` then passed 23 of 23 items. The gate-level runs, and with them power and
static drop, stop where the testbench requires ``scan_out`` to stay at 0, which holds for the
RTL only. The base fails the same way, and the ECO changed no cell, so these stay open under
the same cause in ``signoff/pending``.

Test of the script at a shorter period
--------------------------------------

Because the base leaves the script nothing to do, it was run on the same base at 1,000 ps
with a hold margin of 10 ps, two rounds, to see every step act. Round 1 met setup after
placement (+1.8 ps), lost it again in the detailed route (-2.4 ps at three ends), and round 2
closed it with one more resized cell.

.. list-table::
   :header-rows: 1

   * - Round at 1,000 ps
     - Setup WNS, TNS at SS (ps)
     - Hold WNS at SS, FF (ps)
     - Cells touched, all rounds
     - SLVT share
   * - start
     - -34.9, -519.6 (43 ends)
     - +30.8, +7.2
     - 0
     - 5.78%
   * - 1
     - -2.4, -4.8 (3 ends)
     - +30.7, +10.3
     - 109 (0.36%): 6 added, 99 resized, 4 moved
     - 5.92%
   * - 2
     - +0.3, 0
     - +30.7, +10.3
     - 110 (0.36%)
     - 5.92%

``make eco-equiv`` proved both rounds equal to the frozen netlist (``EQUIVALENT (exit 0) ...
mode strict, register by register``, five seconds each). With one ``AND2x2`` of the round's
netlist changed to ``OR2x2`` the same check ended ``NOT-EQUIVALENT (exit 1)`` and named the
gate that drives ``dec_ready``. Sign-off's ``frozen`` check on the first test layout (on an
earlier base, at 950 ps) found no change of ports, pins, outline, logic or clock tree, and
counted 2 cells added, 147 resized and 9 moved, exactly what the rounds had counted.

Two limits showed. At 950 ps the base misses by 85 ps, and the buffering step, which cannot be
held to a count of cells, touched 6,590 cells (21.6%) in one call (still 4,831 when limited to
one pass). The round then stopped with ``FAIL: 6590 cells touched, over the limit of 916;
nothing is written``, as it should.
With the SLVT limit lowered to 6% for a test, the round barred SLVT cells and closed 1,000 ps
to -0.4 ps with 132 touched cells while the SLVT count fell from 1,768 to 1,761.

Not covered
-----------

The round times the functional constraints only. Shift mode puts ``scan_in[7]`` on the AXI
clock, where the functional constraints put every scan input on the core clock, so the round
does not see the 0.5 ps shift-mode hold path above. Sign-off judges it.

The power grid has since moved to M8 and M9 straps every 10.8 um. The rounds and the sign-off
above were not run on a base with that grid, so ``make eco`` and the ECO's sign-off have to run
again once it is routed.
