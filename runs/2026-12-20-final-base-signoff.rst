Grid at half pitch and the passing sign-off of the base
=======================================================

Run: ``make gds views`` at commit 12dd5e6 plus the grid and bench commits after it, then
``signoff run signoff/useq.toml -j 8 --record``, 43 minutes, alongside the ECO's own run.

The first whole run failed on the testbench alone: mutants, and gate simulation, power and
drop, which stopped at the bench's requirement that ``scan_out`` is 0. The specification now
leaves ``scan_out`` free outside scan shift, and the bench catches 27 of 30 mutants. The
project's drop estimate had read 2.14% on VDD beside bank 7, over the 2% limit, because the
M5-to-M8 via stacks are limited to six rows by the deck's M6 width rule and the M8 and M9
straps stood 21.6 um apart. At 10.8 um the estimate reads 0.79%, and sign-off, with the
workload's activity and every macro at its locked power, reads 0.69%.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 689 s
   PASS  power        4 of 4 items passed, 1332 s
   PASS  ir           2 of 2 items passed, 1715 s
   PASS  gatesim      24 of 24 items passed, 2030 s
   PASS  mutants      2 of 2 items passed, 2577 s
   PASS  drc          3 of 3 items passed, 2579 s
   SIGNOFF PASS useq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier whole run (21.6 um grid)
     - This run
   * - Setup, func, SS
     - +91.0 ps
     - +102.7 ps
   * - Hold, func, FF
     - +4.3 ps
     - +6.1 ps
   * - Hold, shift, SS and FF
     - +0.5 ps (FF)
     - +0.4 ps (SS), +1.9 ps (FF)
   * - Static drop, worst rail
     - not measured (estimate 2.14%)
     - 0.69% (4.35 mV)
   * - Power on the workload's traffic
     - not measured
     - 85.9 mW (79.9 mW in the macros)
   * - Mutants caught, all and control
     - 63%, 65%
     - 90%, 90%
   * - Placed cells, cell area
     - 30,553, 4,291 um\ :sup:`2`
     - 30,378, 4,286 um\ :sup:`2`

The hold margin in shift mode is thin: ``scan_in[7]`` to an SI pin of the AXI read-data
register is budgeted against ``axi_clk`` in shift mode, while the flow repairs hold with the
functional constraints only, where it is budgeted against ``core_clk``. It passes by 0.36 ps at
SS. Hold repair that reads the shift constraints as well would leave margin, and has not been
tried. The SRAM figures rest on the typical-only fakeram7 view and are estimates.
