Timing ECO to 937.5 MHz
=======================

The ECO raises the core clock of the routed base from 1,111.1 ps to 1,066.7 ps (AXI clock
2,133.4 ps) without a new netlist. ``make eco`` runs ``eco/eco_round.tcl`` on the routed base
database, round by round into ``build/eco/roundN/``, and leaves the last round's database,
DEF, netlist and GDS as ``build/eco/useq_eco.*``. ``make eco-views`` writes its hand-off views
into ``build/eco/views``. Sign-off is ``signoff/useq_eco.toml``, which reads the functional
constraints with ``core_period`` set to 1066.7, so that the clocks, every port budget and the
reset bound scale with the period.

Rounds on the released base
---------------------------

Run: ``make signoff SIGNOFF_FLAGS=--record`` of 020b2c7, whose ``make eco`` ran one round on the
routed base of the layouts of 1fd6b35 (release 1.1), with the ECO's whole sign-off alongside the
base's. TNS is 0 wherever WNS is positive.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS, TNS at SS (ps)
     - Setup WNS, TNS at FF (ps)
     - Hold WNS, TNS at SS (ps)
     - Hold WNS, TNS at FF (ps)
     - Cells touched (budget 3%)
     - SLVT share
   * - 1, round's own extraction, before and after
     - +34.0, 0
     - +233.7, 0
     - +31.8, 0
     - +15.1, 0
     - 0 of 31,603 (limit 948)
     - 15.63%
   * - 1, whole sign-off
     - +87.0, 0
     - +305.1, 0
     - +30.8, 0 (functional and shift)
     - +13.1, 0 (functional and shift)
     - 0 (``eco_touched_pct`` 0.0)
     - 15.64% (``scripts/vt_share.py``)

The round has nothing to do at 1,066.7 ps because the base flow already repairs against that
period (``REPAIR_PERIOD_PS`` in ``flow/Makefile.inc``), while the base's constraints and
sign-off stay at 1,111.1 ps. The routed base therefore reaches the ECO with no end below 0 on
the round's own extraction, and the round leaves every cell as it was. The ECO database is the
base cell for cell, and its sign-off reads it at the ECO's period. ``make eco-equiv`` proved the
round's netlist equal to the frozen netlist of the start, register by register.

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

Test of the script at a shorter period
--------------------------------------

Because the base leaves the script nothing to do, it was run on an earlier base at 1,000 ps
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

``make eco-equiv`` proved both rounds equal to the frozen netlist, register by register (five
seconds each). With one ``AND2x2`` of the round's netlist changed to ``OR2x2`` the same check
found them not equivalent and named the gate that drives ``dec_ready``. Sign-off's ``frozen`` check on the first test layout (on an
earlier base, at 950 ps) found no change of ports, pins, outline, logic or clock tree, and
counted 2 cells added, 147 resized and 9 moved, exactly what the rounds had counted.

Two limits showed. At 950 ps the base misses by 85 ps, and the buffering step, which cannot be
held to a count of cells, touched 6,590 cells (21.6%) in one call (still 4,831 when limited to
one pass). The round then stopped with ``FAIL: 6590 cells touched, over the limit of 916;
nothing is written``, as it should.
With the SLVT limit lowered to 6% for a test, the round barred SLVT cells and closed 1,000 ps
to -0.4 ps with 132 touched cells while the SLVT count fell from 1,768 to 1,761.

Earlier bases
-------------

The round touched no cell on any base since the flow began to repair at the ECO period. Its
whole sign-off read, at 1,066.7 ps:

.. list-table::
   :header-rows: 1

   * - Base
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Note
   * - 126f48c, release 1.0
     - +88.3
     - +14.0
     - SLVT 15.46%, 0 of 31,913 cells touched
   * - 492c0c8, banks 4 and 6 facing east
     - +44.7
     - +11.4
     - SLVT 5.12%; on 5032093 the round added one buffer to close a scan input's hold
   * - 4c2622c, floorplan revision
     - +74.0
     - +11.6
     - SLVT 12.44%
   * - 055b3c9, before the floorplan revision
     - +73.8
     - +11.0
     - drop 0.91%, power 87.1 mW
   * - dc4f5bb, port registers where the placer put them
     - +66.2
     - +6.2
     -
   * - 2285a2d and 6857316, before the SRAM clock trim
     - +73.8
     - +11.0
     - drop 0.92%
   * - 7a9e971, before the banks were paired
     - +92.7
     - +9.3
     - 8b9c3e0 without the SRAM margin: +72.8, +1.2
   * - 1596529
     - +62.1
     - shift +0.4
     - since raised by the rebuilt base

On 055b3c9 the round's own extraction read setup 55 ps below sign-off, because its worst path
started at ``scan_mode``, which the round leaves free so that hold repair sees the shift paths,
while sign-off holds ``scan_mode`` constant in each mode. An earlier ECO sign-off, on the base
with the grid at 21.6 um, failed on the design file's AXI target (2.1333 ns against the SDC's
2.1334 ns, since corrected) and on the bench's ``scan_out`` check in gate simulation.

Not covered
-----------

The round times the functional constraints only, with the scan controls left free as in the
base flow, so it sees the shift paths at the functional period but not the shift constraints
themselves. Sign-off judges shift mode. Since the functional constraints now give every scan
port the clock of its chain, as the shift constraints do, the two agree on ``scan_in[7]``.
