SRAM clock pins on the register tree
====================================

Run: ``make cts`` on the placed design with 48 patch slots, at 8 threads. The figures come from
``scripts/clock_report.tcl`` on the stage's database, on estimated wires, at the slow corner for
arrivals and the fast corner for hold.

The ten macro clock pins leave the net while the tree is built and join the register tree
afterwards, aiming about 50 ps ahead of the registers that drive their inputs. The first
attachment hung each pin straight on the ungated tree net whose arrival came closest to that
target, counting 0.1 ps for each um of distance.

First tree
----------

The pins came out late instead of early, and the tree lost its balance:

.. code-block:: text

   core_clk: 3989 registers, insertion 340.4 to 465.9 ps, mean 351.9 ps, skew 125.5 ps
   FAIL: core_clk port register u_decq.input_packet_q[62]$_DFF_P_/CLK is +113.3 ps from the mean, over 30 ps
   u_store.g_bank[6].u_bank.u_macro: clock 537.5 ps, 283 driving registers at 348.4 ps, leads by -189.2 ps, 680 hold buffers on its inputs
   hold at the fast corner: worst 10.0 ps, 2083 hold buffers, 1116 of them on SRAM inputs

The clock pins of the south banks sit at the bottom edge of the die and those of the north
banks at the top, about 100 um from the middle band where the tree's nets run. Each tap
therefore got a bare wire of 100 to 250 um. That wire slowed the macro by 60 to 200 ps, and its
load slowed every register on the same tree net, which is where the 125 ps of skew and the port
register 113 ps off the mean came from. Hold repair then padded the macro inputs with more than
a thousand buffers, which is the cost that the early macro clock is meant to avoid.

Fix
---

Each macro now gets a branch of two buffers of its own: a head beside the tree net that it taps,
so that the tree sees one buffer input, and a tail beside the clock pin. The tap is chosen by
measurement: the 24 taps that a rough estimate ranks first are connected in turn, and the one
whose arrival at the pin lies closest to the target wins. The target is measured again with
each candidate, because the branch moves the registers below the tap a little. A head of another
size then trims the arrival. The search runs once before the repair of the stage and once after
it, since repair moves registers and resizes tree buffers. A single buffer at the pin, driven
by a tree net directly, was tried in between. It brought the skew down to 36 ps, but the taps
near the pins were too late and the far ones still loaded the tree.

On the first routed layout the branches reached their macros 7 to 17 ps sooner than the
placement estimate said (leads of 29 to 94 ps, against 5 to 77 ps estimated), and on the second
one, with the head sizes in the search, the leads were 28 to 56 ps. The estimate now aims 10 ps
later, which gave 40 to 66 ps on the routed base layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - Own buffer at the pin
     - Two-buffer branch
   * - Skew at the registers of ``core_clk``
     - 125.5 ps
     - 36.3 ps
     - 22.3 ps
   * - Farthest port register from the mean
     - +113.3 ps
     - +15.7 ps
     - -9.7 ps
   * - SRAM clock lead over its input registers
     - -197 to -34 ps
     - -3 to +80 ps
     - +40 to +66 ps
   * - Hold buffers after the tree
     - 2,083
     - 886
     - 772
   * - of them on SRAM input paths
     - 1,116
     - 2
     - 0
   * - Setup slack after the tree, 1,111.1 ps and 1,066.7 ps
     - +69.2 ps, +24.8 ps
     - +128.0 ps, +87.8 ps
     - +81.0 ps, +36.6 ps

The first two columns are on estimated wires at the stage. The last column's skew, port
register and lead are from the extracted base layout (``make clock-check``), the rest from its
tree stage. Hold repair at global route added another 1,201 buffers, nearly all on scan inputs
and register data pins, none at a macro. The SRAM timing rests on the typical-only fakeram7
view, so these figures are estimates.
