A drawn test gate ahead of the reset bypass (trial, not adopted: the netlist is frozen)
======================================================================================

Runs: on the flow inputs of commit aacc795 with the trial patch ``runs/trials/reset-test-gate.diff``
and one line more in the synthesis script, which keeps the two new gates as it keeps the
instantiated clock gates: the twelve bench runs in Verilator (``make tb``);
``signoff run signoff/useq.toml --only lock,design,bench`` (4 threads, its own output
folder); the flow from synthesis to GDS (8 threads, about five minutes); then
``signoff run signoff/useq.toml --only crossings,structure`` on that layout, and ``--only
crossings`` once more with a copy of the configuration that keeps only the two ``reset``
entries (4 threads each). Nothing here was signed off in full, and nothing was adopted.

Why
---

Sign-off lists 294 paths from ``core_rst_n`` and ``axi_rst_n`` into synchronously reset
registers as ``other`` crossings, which it takes on their written reason without verifying
them. Synthesis merges each reset synchronizer's scan-mode bypass,
``reset = scan_mode ? ~reset_n : ~second_stage``, into gates whose consensus term reads the pin
a second time, so holding ``scan_mode`` at 0 cuts no arc from the pin
(``runs/2026-12-21-reset-bypass.rst``); the arcs carry no reset in functional mode
(``runs/2026-12-22-reset-pin-reach.rst``). The reset-bypass record named the way to cut them:
draw the bypass from kit cells in the synchronizer wrapper, as the clock gate wrapper draws its
cell. This trial measures that.

Change tried
------------

In ``useq_reset_sync`` the pin first passes a kit ``AND2x2`` with ``scan_mode``, and the
multiplexer reads the gate's output in place of the pin. In functional mode the gate's output is
the constant 0, so case analysis stops every arc from the pin there; in scan mode the gate
passes the pin, so the function is unchanged in both modes. The floorplan stage marks the two
gates dont-touch and stops unless it finds exactly two. The simulators get a model of the gate
beside that of the clock gate.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Signed-off layouts (build of 7d34d87)
     - Trial
   * - Cells after synthesis
     - 23,052
     - 23,085
   * - Bench, twelve runs in Verilator
     - pass
     - pass
   * - Sign-off's lock, design and bench checks
     - pass
     - pass (2, 14 and 16 items; the same bench figures)
   * - Crossings in functional mode, by sign-off's table
     - 2 ``reset`` per pin, 1 ``synchroniser`` per pin, 294 ``other``
     - 2 ``reset`` per pin, nothing else
   * - Crossings check with the committed configuration
     - pass
     - fails: the two ``synchroniser`` entries and the ``other`` entry match nothing
   * - Crossings check with the two ``reset`` entries alone
     - not run
     - pass, 4 of 4 items
   * - Structure check
     - pass
     - pass, 7 of 7 items
   * - Flow's setup at SS, 1,111.1 / 1,066.7 ps; hold at FF
     - +100.5 / +56.1 ps; +15.1 ps
     - +99.2 / +54.8 ps; +15.3 ps
   * - Global-route overflow after the repairs
     - 134 tracks
     - 168 tracks (another placement draw)

With the gates drawn, each raw reset pin reaches only its own synchronizer's two flops, which is
what the ``reset`` scheme verifies, and the 294 crossings that stand on a reason alone are gone;
so are the two ``synchroniser`` rows from the raw pins into the other domain's synchronizer,
which came through the same bypass.

Outcome
-------

Not adopted. The netlist is frozen since base sign-off (``doc/plan.rst``, RTL freeze): later
changes come only as ECO patches on the routed database, and the ECO's frozen-logic check
admits sizes, buffers, inverter pairs, cloned gates and swaps of like pins, not a new gate,
though the change leaves the function alone. The change is
kept as a trial patch for the next netlist, with the configuration change it needs: the two
``synchroniser`` entries and the ``other`` entry removed from both sign-off configurations.
The README keeps the 294 crossings open with this measured fix.

Unchecked
---------

- The trial layout was not signed off beyond the checks above; its timing is the flow's own.
- The equivalence of the trial netlist with the frozen RTL was not run.
- The trial did not go through the four-state simulation, mutants or coverage.
