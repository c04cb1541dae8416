Whole sign-off of the base layout
=================================

Run: ``signoff run signoff/useq.toml -j 8 --record`` on the layout with the grid vias limited
to six rows and the SRAM branches aimed 10 ps later, 33 minutes. It wrote the first figures to
``runs/signoff.csv``.

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 225 s
   PASS  slack        39 of 39 items passed, 393 s
   PASS  clocks       16 of 16 items passed, 1058 s
   PASS  routing      6 of 6 items passed, 1212 s
   FAIL  mutants      0 of 2 items passed, 1991 s
           fail all: 63.333 % (at least 85), 19 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1995 s
   SIGNOFF FAIL useq (not signed off): 24 passed; failed: mutants, gatesim, power, ir

Every check of the layout and of its timing passes. What fails is the testbench's: too few
mutants are caught, and the bench stops on the final netlist at its own check that
``scan_out`` is 0, which takes gate simulation, power and drop with it. Each of these stands in
``signoff/pending``.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Flow (extracted, each corner read alone)
   * - Setup, functional mode, slow corner
     - +91.0 ps (``u_store.word_value[5]`` to ``u_nxt.fetch_address_q[5]``)
     - +76.2 ps
   * - Hold, functional mode, fast corner
     - +4.3 ps (a scan input, ``u_decq.g_entry[1].address_q[0]/SI``)
     - +7.2 ps
   * - Hold, shift mode, fast corner
     - +0.5 ps (``scan_in[7]`` to ``u_csr.u_axi.rdata_q[9]/SI``)
     - not timed
   * - Clock skew, latency, slew at the registers
     - 22.7 ps, 301.5 ps, 33.9 ps
     - 22.3 ps skew, 301.3 ps mean insertion
   * - Port registers from the mean arrival (limit 55.6 ps)
     - 8.8 ps
     - 9.7 ps

Setup at 1,066.7 ps, in the flow's report, is +31.8 ps. The flow repairs with the functional
constraints only, in which ``scan_in[7]`` is budgeted against ``core_clk``, while the shift
constraints budget it against ``axi_clk``, whose tree is 129 ps shorter. Its hold is therefore
met by half a picosecond and was never padded. A second flow constraint file for shift, read
by hold repair, would leave margin there.

SRAM clocks and hold
--------------------

The ten macro clocks lead their input registers by 39.7 to 66.4 ps (47 ps on average), and no
hold buffer stands on a macro input. The layout has 1,973 hold buffers, 772 from the tree's
repair and 1,201 from the repair on global routes, most on scan inputs.

Layout
------

30,553 placed cells (23,052 after synthesis) with 4,291 um\ :sup:`2` of cell area, 49.4%
utilization with macros and taps, 714,799 um of signal wire. The router's checker and the kit's
deck find nothing (58,392 markers of 15 rules that stock blocks break too are not judged). The
global route ended with 871 gcell edges over its derated capacity, all with free tracks, and
the tightest gcell at 108% of what detailed routing can fill. SLVT cells are 5.8% of the
standard cells.

Not checked
-----------

Power and static drop were not measured by sign-off, since the workload does not run on the
final netlist. The project's own estimate, with the macros at their limits and the cells at
default activity, reads 2.14% on VDD and 1.40% on VSS, so VDD may miss the 2% limit beside
bank 7 once sign-off can measure it. The SRAM figures rest on the typical-only fakeram7 view
and are estimates.
