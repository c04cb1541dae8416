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

Rounds on the final base
------------------------

Run: ``make eco`` on the routed base of the revised floorplan, with patch RAM 1 at the northwest
corner and the port registers beside their pins (commit 4c2622c), then ``signoff run
signoff/useq_eco.toml --record -j 7`` alongside the base's own run, 41 minutes.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS, TNS at SS (ps)
     - Setup WNS, TNS at FF (ps)
     - Hold WNS, TNS at SS (ps)
     - Hold WNS, TNS at FF (ps)
     - Cells touched
     - SLVT share
   * - 0 (round's own extraction of the base)
     - +38.0, 0
     - +231.1, 0
     - +26.7, 0
     - +11.9, 0
     - 0
     - 12.44%
   * - 1 (round's own extraction)
     - +38.0, 0
     - +231.1, 0
     - +26.7, 0
     - +11.9, 0
     - 0 of 31,464
     - 12.44%
   * - 1 (whole sign-off)
     - +74.0, 0
     - met (fast-corner setup is not the limit)
     - +24.9, 0 (functional and shift)
     - +11.6, 0 (functional and shift)
     - 0 (``eco_touched_pct`` 0.0)
     - 12.44%

The rounds' figures are those of the round's own extraction after detailed routing, with the
scan controls left free as in the base flow, and read setup below sign-off for the reasons given
below for the earlier base.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 212 s
   PASS  slack        39 of 39 items passed, 488 s
   PASS  ir           2 of 2 items passed, 1894 s
   PASS  mutants      2 of 2 items passed, 2426 s
   PASS  drc          3 of 3 items passed, 2449 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS useq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make eco-equiv`` proved the round's netlist equal to the frozen one (``EQUIVALENT (exit 0)``, register by register), and sign-off's
own ``equiv`` and ``rtl`` checks passed. The base repairs at the ECO period (``REPAIR_PERIOD_PS``
= 1066.7 in the flow include) while its committed constraints and sign-off stay at 1,111.1 ps,
so the round has nothing to repair and leaves every cell as it was. Static drop is 0.79% and
power 87.4 mW on the workload at 937.5 MHz.

The ECO on the base of commit 055b3c9, before the floorplan revision, was the same: no cell
touched, setup +73.8 ps and hold +11.0 ps in sign-off, with drop at 0.91% and power 87.1 mW.
Its round read setup 55 ps worse than sign-off: its worst path started at ``scan_mode``, which
the round leaves free so that hold repair sees the shift paths, while sign-off holds
``scan_mode`` constant in each mode. With the functional constraints as written, the same
extraction read +40.3 ps on ``u_steer.alloc_uop[159]``, and the remaining 33 ps lay between the
flow's extraction and sign-off's, as on the base before the banks were paired
(``2026-12-21-sram-clock-trim.rst``). Its sign-off run took 43 minutes:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 236 s
   PASS  slack        39 of 39 items passed, 1084 s
   PASS  ir           2 of 2 items passed, 1956 s
   PASS  mutants      2 of 2 items passed, 2523 s
   PASS  drc          3 of 3 items passed, 2540 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS useq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO on the base of commit dc4f5bb, with patch RAM 1 moved but the port registers still
where the placer put them, was the same: no cell touched, setup +66.2 ps at 1,066.7 ps and hold
+6.2 ps in sign-off (``2026-12-21-floorplan-revision.rst``).

The ECO on the first trimmed base (commit 2285a2d) and on the base of commit 6857316, before
the SRAM clock trim, was the same: no cell
touched, setup +73.8 ps and hold +11.0 ps in sign-off, with drop at 0.92%.

The ECO on the base signed off at commit 7a9e971, before the banks were paired, was the same:
no cell touched, setup +92.7 ps at 1,066.7 ps in sign-off and hold +9.3 ps. On the paired
layout without the SRAM margin (commit 8b9c3e0) it read setup +72.8 ps and hold +1.2 ps.

The ECO before this one, on the base signed off at commit 1596529, was the same: no cell
touched, setup +62.1 ps at 1,066.7 ps, and shift-mode hold +0.4 ps, which the rebuilt base
has since raised.

An earlier ECO sign-off, on the base with the grid at 21.6 um, failed on the design file's AXI
target (2.1333 ns against the SDC's 2.1334 ns, since corrected) and, like the base then, on the
bench's ``scan_out`` check in gate simulation, which also stopped power and drop.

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

Round on the base with banks 4 and 6 facing east
------------------------------------------------

Run: ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at commit 492c0c8
(``runs/2026-12-22-east-facing-banks.rst``), whose ``make eco`` ran round 1 on the routed base,
then the ECO's whole sign-off alongside the base's.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS at SS (ps)
     - Setup WNS at FF (ps)
     - Hold WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells touched
     - SLVT share
   * - 1 (round's own extraction)
     - +32.2
     - +236.8
     - +32.7
     - +11.1
     - 0 of 31,562
     - 5.11%
   * - 1 (whole sign-off)
     - +44.7
     - met
     - +34.1 (functional and shift)
     - +11.4 (functional and shift)
     - 0 (``eco_touched_pct`` 0.0)
     - 5.12% (``scripts/vt_share.py``)

``SIGNOFF PASS useq_eco: 30 passed``, and ``make eco-equiv`` proved the round's netlist equal to
the frozen netlist of the start. On the layout of commit 5032093, whose base missed hold at one
scan input before the route stage had its hold round, the same round had added one buffer and
closed it (``runs/2026-12-22-east-facing-banks.rst``).

Not covered
-----------

The round times the functional constraints only, with the scan controls left free as in the
base flow, so it sees the shift paths at the functional period but not the shift constraints
themselves. Sign-off judges shift mode. Since the functional constraints now give every scan
port the clock of its chain, as the shift constraints do, the two agree on ``scan_in[7]``.
