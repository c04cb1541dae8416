First whole sign-off of the routed base
=======================================

Run: ``signoff run signoff/useq.toml -j 8`` on the first routed layout (48 patch slots, flow
repaired at 1,066.7 ps), 32 minutes. The flow's own final timing, on extracted parasitics read
for each corner, was +95.5 ps of setup at 1,111.1 ps (+51.1 ps at 1,066.7 ps) and +4.2 ps of
hold at the fast corner. Sign-off read the same layout 3.8 ps of hold at the fast corner.

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 1914 s
           fail rule/M6.W.2: 270 of 'Max. vertical width of M6 : 640nm' at (61.62, 114.16) in useq, ...
           fail rule/V7.M7.EN.1: 47 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (67.19, 117.38) in useq, ...
   FAIL  slack        39 of 42 items passed, 410 s
           fail output_setup/shift/SS: -3.2155 ns (at least 0), core_rst_n to dec_ready; 1 of 436 endpoints miss, by 3.215 ns in all
   FAIL  crossings    1 of 2 items passed, 308 s
           fail unlisted/func: 298 crossings with no [[crossing]] entry: ...
   FAIL  structure    4 of 6 items passed, 69 s
           fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], s_axi_rresp[0]
   FAIL  gatesim      1 of 2 items passed, 924 s
           fail final/test=workload: ... test workload: scan_out=76, expected 0

Power grid vias
---------------

Both rule breaks sit on every crossing of an M5 strap with an M8 strap. The grid joins them by
a via stack through M6 and M7, and the stack took the full 1.6 um width of the M8 strap: 20 cuts
in a column, which made each M6 landing pad 1.54 um tall, over the 0.64 um that M6 allows
across its direction. The V6 array had 20 rows and the V7 array 21, so the end cuts of V7 stood
past the M7 pad. Stock blocks end their grid on M6, or strap M7, and never build this stack.
``add_pdn_connect`` for M5 to M8 now takes ``-max_rows 6``: the M6 pads are 0.44 um tall and
the V6 and V7 arrays line up. Each of the 1,084 stacks keeps six cuts a layer.

Reset gating of the ready outputs in shift
------------------------------------------

``dec_ready`` is gated after its register by the asynchronously asserted reset. Shift mode
kept the reset bound of 1,111.1 ps from the reset pins, while its port budget puts 4 ns (40%
of the 10 ns shift period) outside the block, which leaves no time at all for that path. The
limits fix both numbers, so the shift constraints now hold both resets inactive, as a tester
does while the chains shift, and the reset bound is left to functional mode.

Crossings, structure and the bench
----------------------------------

The resets reach their own synchronizers and the other domain's two-stage synchronizer, which
are listed as such. The other 292 crossings run from the reset pins into synchronously reset
registers. The synchronizer's scan-mode bypass multiplexer was merged by synthesis into OA222
gates with a redundant consensus term, so a structural path from the pin remains although
functional mode holds ``scan_mode`` at 0. They are listed as ``other`` with that reason, and the
RTL's bypass should move into a kit-cell wrapper so that case analysis can cut it. The constant
low bits of BRESP and RRESP and the unread byte offset of the AXI addresses are listed under
``[[allow]]``.

The testbench checks that ``scan_out`` is 0 at all times, which holds for the RTL (tied low) but
not for the netlist, whose scan outputs carry the chains in functional mode too. That fails
gate simulation of the final netlist, and the power and drop checks, which run the workload on
it. The check should apply to the RTL only.

Result
------

.. list-table::
   :header-rows: 1

   * - Item
     - First run
     - Whole run after the fixes
   * - DRC markers of judged rules (sampled windows)
     - 317 in 2 rules
     - 0
   * - Shift-mode output setup, slow corner
     - -3,215.5 ps at ``dec_ready``
     - +5,521.8 ps
   * - Unlisted crossings
     - 298
     - 0
   * - Structure items
     - 4 of 6
     - 7 of 7

The layout of that run also has its SRAM branches retuned (see the SRAM clock record), which
moved the flow's setup slack to +76.2 ps at 1,111.1 ps. Its sign-off has a record of its own.
