Reset pins in the routed netlist, by equivalence with the RTL
=============================================================

Run: the signed-off routed netlist of the base (``6_final.odb`` of the working build, flow inputs
of commit 0904837) written without its scan outputs by ``flow/scripts/write_netlist.tcl``, then
the flow's equivalence proof on it in place of the placed netlist::

   make equiv EQUIV_NETLIST=<folder>/6_final_scanless.v FLOW_OUT=<folder> EQUIV_THREADS=8

and the same on a copy with one input of one gate changed. Nothing was placed or routed, and
the layouts are unchanged.

Why
---

Sign-off lists 294 paths from ``core_rst_n`` and ``axi_rst_n`` into synchronously reset
registers as ``other`` crossings (``runs/2026-12-21-reset-bypass.rst``). Besides the
synchronizers' own flops, ``core_rst_n`` reaches three gates after its input buffer: an
``OA222`` (``_30169_``) that takes it twice, the ``AND2`` that gates ``dec_ready``, and an
``AO32``. Case analysis with ``scan_mode`` at 0 cuts none of these arcs. We asked whether, in
functional mode, any register input depends on the pin's value at all, or whether the arcs are
structural only.

Result
------

The proof passes, register by register with ``scan_en`` and ``scan_mode`` held at 0: all 4,584
registers pair, none is left over, and glitches on clocks and resets are not looked for (the
verdicts are in ``tools/README.rst``, Equivalence). In the RTL the synchronously reset
registers read only the synchronizers' second stages in functional mode, so every register
input of the routed netlist is the same function of the register states and inputs, and the
pins' values reach none of them. The arcs that sign-off lists are structural.

With input ``C2`` of that ``OA222`` tied to 0, so that ``core_rst_n`` reaches the
core's reset in functional mode, the proof fails, with the first difference at
``s_axi_arready``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Proof
     - Wall time, 8 threads
   * - Routed base, scan outputs removed
     - passes, 4,584 registers paired
     - 63 s
   * - The same with ``C2`` of ``_30169_`` tied to 0
     - fails
     - 72 s

Unchecked
---------

- A glitch at the pin's edges is not covered by the proof, as its verdict says. The README
  keeps the reasoning for it: the pin changes only as its synchronizer clears, or while the
  synchronized reset still holds for two more edges after release, so a capture that a glitch
  upsets is cleared by the reset at a later edge.
- The crossings stay ``other`` in sign-off, and this proof is not part of ``make signoff``,
  which runs sign-off's own equivalence check of the routed netlist.
