Scan chain 7 on its own clock, and 15 ps of hold margin
=======================================================

Run: ``make gds views`` and ``make eco`` at commit 230e62b, then ``signoff run
signoff/useq.toml`` with every check except coverage, mutants and gate simulation (37
minutes on 6 threads), the project's checks, and a whole sign-off run at the end.

The signed-off base passed shift-mode hold by 0.36 ps at SS, on ``scan_in[7]`` into an SI pin
of the AXI read-data register. Chain 7 holds the ``axi_clk`` flops, and the shift constraints
budget its ports against ``axi_clk``. The flow, though, repairs hold through the functional
constraints with the scan controls left free, and there ``scan_in[7]`` was budgeted against
``core_clk`` together with the other chains. The ``core_clk`` tree arrives about 130 ps after
the ``axi_clk`` tree at SS (305 ps against 176 ps in the sign-off run), so the flow saw that
much more hold slack on the path than sign-off did, and never repaired it.

The functional constraints now budget ``scan_in[7]`` and ``scan_out[7]`` against ``axi_clk``,
as shift mode does. We also raised the flow's hold margin from 10 to 15 ps. Sign-off had read
functional hold 4 ps below the flow's figure, and flat timing one level up can take another
4 to 6 ps from a block, so about 10 ps at sign-off is the aim. Synthesis is unchanged (the
netlist is identical), and two runs of the flow at 8 threads gave identical DEFs.

.. code-block:: text

   slack hold/shift/SS pass 0.026638 ns (at least 0), u_decq.g_entry[0].address_q[6]$_DFF_P_/QN to u_decq.g_entry[4].address_q[3]$_DFF_P_/SI
   slack hold/func/FF pass 0.00929 ns (at least 0), u_decq.g_entry[0].address_q[6]$_DFF_P_/QN to u_decq.g_entry[4].address_q[3]$_DFF_P_/SI
   slack setup/func/SS pass 0.13711 ns (at least 0), u_nxt.stack_q[28]$_DFFE_PP_/QN to u_nxt.fetch_address_q[2]$_DFFE_PP_/D
   SIGNOFF PARTIAL useq (not signed off): 25 passed; not applicable: frozen, antenna, rebuilt, levels; not run: coverage, mutants, gatesim, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off base before
     - This run
   * - Setup, func, SS
     - +102.7 ps
     - +137.1 ps
   * - Hold, func, FF
     - +6.1 ps
     - +9.3 ps
   * - Hold, shift, SS and FF
     - +0.4 ps, +1.9 ps (``scan_in[7]``)
     - +26.6 ps, +9.3 ps (chain 0 to 6 SI pins)
   * - Hold buffers, clock tree and global route steps
     - 766 and 1,178
     - 1,118 and 956
   * - Global-route overflow (edges over derated capacity, all with free tracks)
     - 1,239
     - 1,777
   * - Cell area
     - 4,286 um\ :sup:`2`
     - 4,305 um\ :sup:`2`
   * - Static drop, VDD and VSS
     - 0.69%, 0.62%
     - 0.79%, 0.62%
   * - Power on the workload's traffic
     - 85.9 mW
     - 86.0 mW
   * - ``core_clk`` insertion, skew (own script, SS)
     - 305 ps, 26.1 ps
     - 333 ps, 29.0 ps
   * - SLVT share
     - 11.9%
     - 13.5%

Setup gained 34 ps without a change aimed at it. The placement differs because the flow's
constraints changed, and its timing-driven steps took another path; we read no cause into the
gain. DRC, LVS, routing, grid, drop and the constraint checks all passed. The ECO round on this
base again touched no instance (setup +60.2 ps at 1,066.7 ps in the round's own timing).
Coverage, mutants and gate simulation were left out of this run.

Whole sign-off
--------------

After the bench change of commit bcff384, ``signoff run signoff/useq.toml -j 6 --record``
ran every check on this base at commit 0ddfc6d (about 55 minutes, beside the ECO's run). The
layout and timing figures are those above.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1973 s
   PASS  mutants      2 of 2 items passed, 3139 s
   PASS  coverage     3 of 3 items passed, 1494 s
   PASS  ir           2 of 2 items passed, 1808 s
   PASS  drc          3 of 3 items passed, 3208 s
   SIGNOFF PASS useq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Mutants caught are 28 of 30 (93.3%) and 18 of 20 in control logic (90%), coverage 100% of
lines and 97.9% of branches. Both whole runs, base and ECO, were repeated at commit 7a9e971
after the parity run was extended to saturate ``PERR_COUNT``: SIGNOFF PASS again with the same
layout, timing and mutant figures, and branch coverage at 98.6% (143 of 145, the two left
being the synchronizers' scan-mode bypasses). The project's checks (``make project-checks eco-equiv
eco-vt-check``) passed: scan shift through all eight chains of the final netlist, the
four-state run, Vt share, floorplan check (62 items), clock report (``core_clk`` skew 29.0 ps,
port registers within 13.3 ps of the mean) and the drop estimate (0.85%).
