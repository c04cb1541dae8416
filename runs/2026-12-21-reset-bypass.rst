Reset synchronizers kept apart in synthesis (not adopted)
=========================================================

Run: synthesis alone, on the flow inputs of commit 01dbec1 with one line added to the synthesis
script, which kept the logic of the two reset synchronizer instances (``u_core_reset``,
``u_axi_reset``) as built, apart from the logic that reads their outputs. The netlist was read
by script; nothing was placed and nothing was signed off.

Why
---

Sign-off lists about 290 paths from ``core_rst_n`` and ``axi_rst_n`` into synchronously reset
registers as ``other`` crossings (294 in the last run). In the signed-off netlist synthesis has
merged each synchronizer's scan-mode bypass, ``reset = scan_mode ? ~reset_n : ~second_stage``,
into the gates behind it, such as an ``OA222`` whose inputs take the raw pin twice, so holding
``scan_mode`` at 0 does not cut the pin's arcs. The question was whether a bypass built on its
own would let case analysis cut them.

Result
------

With the synchronizers kept, the raw pins reach only the bypass (and, for ``core_rst_n``, the
gate of ``dec_ready``, as the specification asks), and the netlist grows from 23,052 to 23,441
cells. But synthesis builds the bypass as one ``OA222``:

::

   reset = (~scan_mode | ~reset_n) & (scan_mode | ~second_stage) & (~reset_n | ~second_stage)

The third term is the consensus of the first two; the form has no static hazard when
``scan_mode`` changes, though why synthesis chose it was not traced. With ``scan_mode`` at 0 the
output is ``~second_stage`` for either value of ``reset_n``, since the third term is 1 whenever
the second is. Case analysis propagates constants one gate input at a time and removes only the
first term, so the arcs from the raw pins through the third term stay, and the crossings would
stay ``other``.

Outcome
-------

Not adopted. Cutting the arcs would need the bypass drawn from kit cells in the synchronizer
wrapper, as the clock gate wrapper draws its cell, which is an RTL change after the freeze, with
new cell models for the simulators. The README lists the crossings with the reasoning why they
carry no reset in functional mode.
