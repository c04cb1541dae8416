Flush pin under the channel west of patch RAM 0 (not adopted)
=============================================================

Runs: at commit dd5d94d, the flow from synthesis to GDS and the hand-off views, ``make eco``,
two whole ``signoff run`` of the base and of the ECO (``-j 7`` each, side by side, about
40 minutes a pair, the second with ``--record``), ``make project-checks`` and
``make hold-gap``, with the flow at 8 threads on the unchanged netlist. Commit f9c0ede reverted
the change, and the layouts of commit 0904837 stand.

Why
---

The plan puts ``be_flush`` at the east end of the south edge, near the output registers that
it clears. The pin stands at 96% to 98% of the die's width, under patch RAM 0, so its register
cannot stand beside it: the port register script sets it west of the macro, 33 um from the
pin, and the port check passes it only under its rule for a pin beside a macro.

The trial
---------

``flow/scripts/pins.tcl`` put the pin in the east half of the channel between bank 0's column
and patch RAM 0, at x = 266 um. The register stood 4.1 um from it. Nothing else changed, but
placement started from a different point, so every figure of the layout moved.

Sign-off gave SIGNOFF PASS for the base and the ECO in both runs, with the same figures, but
the project's floorplan check failed, since the plan's east end is the last tenth of the edge
and 266 um is 87% of the die's width:

.. code-block:: text

   FAIL: flush: 1 pins on the south edge between 90% and 100% be_flush
   60 passed, 1 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Pin under patch RAM 0 (0904837)
     - Pin in the channel (dd5d94d)
   * - Flush register from its pin
     - 33 um
     - 4.1 um
   * - Global route overflow, first route, tracks (edges)
     - 648 (614)
     - 406 (383)
   * - The same after the repairs
     - 576 (548)
     - 309 (300)
   * - Setup at SS, 1,111.1 ps (sign-off)
     - +118.4 ps
     - +118.9 ps
   * - Setup at SS, 1,066.7 ps (sign-off of the ECO)
     - +74.0 ps
     - +74.5 ps
   * - Hold at FF (sign-off)
     - +11.6 ps
     - +6.6 ps
   * - Port registers from the mean clock arrival (sign-off)
     - 20.9 ps
     - 16.7 ps
   * - Clock skew, latency (sign-off)
     - 45.9 ps, 308.4 ps
     - 44.5 ps, 294.5 ps
   * - SLVT share of cells
     - 12.4%
     - 18.3%
   * - Hold buffers
     - 2,458
     - 2,444
   * - Cell area, wire
     - 4,400.0 um\ :sup:`2`, 628.7 mm
     - 4,431.2 um\ :sup:`2`, 631.2 mm
   * - Power, base and ECO (leakage of the base)
     - 86.1 mW, 87.4 mW (1.76 mW)
     - 86.6 mW, 87.8 mW (1.99 mW)
   * - Static IR drop, worst rail (sign-off)
     - 0.77%
     - 0.70%

The overflow fell by almost half. The congested gcells stayed in the middle band between
x = 120 and 240 um (347 of the 406 tracks), where the line multiplexers' read data crosses it,
so the change follows from where placement put the line registers this time, not from the
flush net itself.

The hold margin at the fast corner fell to +6.6 ps, at
``u_decq.g_entry[2].address_q[7]$_DFF_P_/SI``, a scan input in the decode queue, where the
flow read +15.0 ps. ``make hold-gap`` found that sign-off reads that pin and its neighbour
``address_q[6]`` 8.4 to 8.6 ps below the flow, the largest gap among the 2,671 endpoints under
30 ps (5.8 ps on the layout of commit 0904837). For 95% of those endpoints the gap was 1.3 ps
or less.

Outcome
-------

We did not adopt it. Moving the pin out of the plan's east end would need the plan and its
floorplan check changed first, and the layout traded 5 ps of hold margin and six points of
SLVT share for the register's distance. The overflow's fall shows again how much it moves with
placement alone.

Unchecked
---------

- ``make project-checks`` ran every check and failed on the floorplan check, so make stopped
  before the ECO's equivalence and Vt checks, which were not run on these layouts. The scan
  shift, four-state, Vt share, port register, clock and drop checks passed.
- Why sign-off's extraction reads those two scan inputs 8.5 ps lower than the flow's was not
  traced.
