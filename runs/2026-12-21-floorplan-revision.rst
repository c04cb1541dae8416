Floorplan revision: patch RAM 1 at the northwest corner, port registers beside their pins
=========================================================================================

Runs: the whole flow to GDS and the ECO round at 8 threads (4 for the inputs-only trial, the
prototype and commit d5fb0b1, 8 for the queue trial, which stopped at global route), each
followed, where named, by whole sign-off runs of the base and the ECO
(``signoff run signoff/useq.toml -j 7 --record`` and the same for ``signoff/useq_eco.toml``).
The figures of the flow are its own final report; those of sign-off are its report and
``runs/signoff.csv``.

Why
---

The trial with patch RAM 1 at the west end (``runs/2026-12-21-west-patch-ram.rst``) cut the
global route overflow from 784 to about 250 tracks and the wires by 8% at the same slack, but was
not adopted because it changed the plan's floorplan. The change was then reviewed from the
requirements and the specification alone (rows F1 to F5 of ``doc/design_review.rst``), the
specification's floorplan section was rewritten, and the trial became the floorplan of
commit e2180fa.

Run 1: commit e2180fa, whole sign-off
-------------------------------------

The slack check passed (functional setup at SS +147.6 ps, hold at FF +6.6 ps at
``u_nxt.condition_q[2]``), and so did the project's checks that were run on it (clock skew
27.3 ps, SRAM clock leads 42.8 to 53.9 ps, static drop 0.71% and 0.63%); the verdicts of the
other sign-off checks were not kept. ``crossings`` failed: chain 7, the ``axi_clk`` chain, now
ended on ``u_core_reset_in_axi.first_stage``, the first stage of the synchronizer that brings
the core reset into the AXI domain, so that ``scan_out[7]`` loads it. The stitch script found first stages only by a data cone that starts
at a flop of the other clock within three cells, and synthesis had merged the scan-mode bypass
of the reset synchronizers into their data logic, so the cone did not show it.

Fix (commit dc4f5bb): the stitch script also takes flops named ``*.first_stage*``, the name
that the synchronizer wrappers give their first register and that synthesis keeps, off the
chain ends. The floorplan check's chain rule names them too, and was seen to fail on the layout
of run 1.

Run 2: commit dc4f5bb, whole sign-off
-------------------------------------

``SIGNOFF PASS`` for the base (28 checks) and the ECO (29 checks). Sign-off reads functional
setup +110.6 ps at 1,111.1 ps and +66.2 ps at 1,066.7 ps, hold +6.2 ps at FF, 610.9 mm of wire
and 85.9 mW. Global routing overflowed the derated capacity by 215 tracks on 202 gcell edges
and by 183 tracks on 180 edges after the repairs. The project's own checks were not run on this
layout, which was replaced by run 3.

The worst hold endpoint of the flow was ``u_decq.input_packet_q[2]/D``, from the decode port.
Reading the layout for it showed the decode packet's input register 102 to 283 um from its pins
(median 239 um at placement): the placer had pulled it east to the eight queue entries that it
feeds, so each decode pin drove a wire across most of the block. The output registers stood a
median 67 um and up to 184 um from their pins, the AXI registers up to 179 um. The plan
registers every port "by a register placed next to its pin".

Fix and trials
--------------

``flow/scripts/port_registers.tcl``, sourced before the first global placement, finds each
port's own register (the one that the port reaches through the fewest cells, at most two, when
no other port reaches it as directly), sets it beside its pin and holds it fixed through global
placement; ``port_registers_release.tcl`` frees it for legalization. The allocation pins move
above patch RAM 0, so that every output register has room at the east edge. In the third
column, placement and tree figures come from a prototype of the script that moved the flush
register north of patch RAM 0 rather than along the edge, and the final figures from commit
d5fb0b1; both read 680 tracks after the repairs.

.. list-table::
   :header-rows: 1

   * - Flow figures
     - Run 2 (dc4f5bb)
     - Inputs' registers only (trial)
     - Every port's register (prototype, then d5fb0b1)
     - Run 3 (199d190)
   * - Setup at 1,111.1 ps, placement / tree / final
     - +94.2 / +66.8 / +95.9
     - +120.3 / +74.4 / +85.4
     - +51.3 / +47.6 / +110.4
     - +93.3 / +123.6 / +83.8
   * - Hold at FF, final
     - +6.1
     - +13.3
     - +11.0
     - +11.9
   * - Overflow after the repairs, tracks (gcell edges)
     - 183 (180)
     - 705 (668)
     - 680 (660)
     - 576 (548)
   * - Wire length
     - 610.9 mm
     - 631.0 mm
     - not kept
     - 628.7 mm
   * - DRC markers of the router
     - 0
     - 0
     - 0
     - 0

With the registers beside their pins the input wires are short, and hold at FF improves by
5 to 7 ps. The overflow, all of it on edges that still have free tracks, rises about threefold
and stays in the middle band between x = 120 and 240 um (run 3, from the router's congestion
report after the repairs: 50 tracks over macros, 25 of them over the column of banks 0 and 2,
and 1 in the first channel, against 15, 5 and 3 in run 2). The nets through the congested
gcells are mostly the line multiplexers': read data from the banks and patch RAMs into the
first gates, from there to the second gates and on to the line registers. They are 1,162 of
the 4,019 nets there in run 3, most of them the even line's, and 442 of 1,935 in run 2, most
of them the odd line's; nets to or from the queue are 101 and 57. How much the multiplexers
overflow follows where the placer puts the line registers (the even ones at a median x of
227 um in run 3, 205 um in run 2), so the rise is not shown to come from the port registers
themselves. Setup moves within the scatter seen between runs of one floorplan: the prototype
and the run of commit 199d190, which differ in the place of the flush register, read +47.6 and
+123.6 ps at the tree. Run 3 keeps the registers of every port, as the plan asks.

In the first run with every port's register (commit d5fb0b1), the search aside along the south
edge put the flush register east of patch RAM 0, outside the core, and legalization moved it
33 um from its pin. Commit 199d190 keeps every spot inside the core.

``flow/scripts/check_port_registers.tcl`` (commit 4c2622c, in CI and in ``make
project-checks``) holds each port's nearest register, through repeaters and at most two other
cells, within 10 um of its pin, or of the nearest point clear of a macro at the pin. On the
placed layout of run 2 it failed 557 port bits; on run 3 it passes, with the decode,
allocation, condition and AXI registers 3 to 8 um from their pins and the flush register 33 um
away, west of patch RAM 0, within the 38 um allowed there. The four write strobes share the
write error flag, 21 to 22 um from their pins, which the check lists and does not hold to the
limit.

Run 3: commit 4c2622c, whole sign-off
-------------------------------------

``SIGNOFF PASS`` for the base (28 checks, 41 minutes) and the ECO (29 checks), run side by side
at 7 threads each. The ECO round touched no cell (``runs/eco.rst``).

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 310 s
   PASS  slack        39 of 39 items passed, 789 s
   PASS  crossings    7 of 7 items passed, 800 s
   PASS  ir           2 of 2 items passed, 1772 s
   PASS  mutants      2 of 2 items passed, 2440 s
   PASS  drc          3 of 3 items passed, 2448 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS useq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Base of commit 055b3c9 (first floorplan)
     - Run 2 (dc4f5bb)
     - Run 3 (4c2622c)
   * - Functional setup at SS, 1,111.1 ps
     - +109.2 ps
     - +110.6 ps
     - +118.4 ps
   * - The same at the ECO period, 1,066.7 ps
     - +73.8 ps
     - +66.2 ps
     - +74.0 ps
   * - Hold at FF, both modes
     - +11.0 ps
     - +6.2 ps
     - +11.6 ps
   * - Wire length
     - 690.8 mm
     - 610.9 mm
     - 628.7 mm
   * - Standard cell area
     - 4,350.6 um\ :sup:`2`
     - 4,281.1 um\ :sup:`2`
     - 4,399.9 um\ :sup:`2`
   * - Power on the workload, base
     - 85.9 mW
     - 85.9 mW
     - 86.1 mW
   * - Static drop, worst rail
     - 0.88%
     - not kept
     - 0.77%
   * - Port registers from the mean clock arrival
     - 9.7 ps
     - not kept
     - 20.9 ps (flush register)

The worst setup path is now ``u_csr.u_core.wait_q`` to ``u_csr.u_core.address_q[13]`` and the
worst hold endpoint the scan input of ``u_decq.g_entry[0].packet_q[68]``. Clock skew over all
``core_clk`` registers rose from 30.7 to 45.9 ps, probably because the port registers at the
edges lie far from the tree's centre (not traced); the port registers stay within 21 ps of their
mean, against 30 ps.

The project's own checks all pass on this layout (``make project-checks eco-equiv
eco-vt-check``): scan shift through 8 chains and 4,402 flops, the four-state run, SLVT 12.45%,
the floorplan check (61 items), the port register check, SRAM clock leads of 46.6 to 55.8 ps
with 11 hold buffers on SRAM inputs, static drop 0.81% and 0.69% by the project's estimate, and
the ECO netlist proved equal to the base. CI's early global route of the placed design finds
0.11% of gcells over the derated capacity horizontally and 0.00% vertically.

The floorplan check first failed on this layout: it lost chain 7 at
``u_core_reset_in_axi.second_stage``, whose scan output placement repair had buffered with a
clock inverter (``CKINVDCx16``), which the check's chain walk did not take for a repeater. The
scan shift simulation of the final netlist and sign-off passed the chain. The walk now takes
``CKINV`` cells as well, in the floorplan check and in the port register check.

Trial: the queue in the west region
-----------------------------------

The plan's first floorplan puts the queue in the west region, while every run above left its
entries in the east half of the band. A trial on commit fd57fb2 with
``runs/trials/queue-west.diff`` applied (``git apply``, written by ``git diff`` of the trial's
working tree; then ``make global-route PNR_THREADS=8``) fenced the 792 entry registers and
clock gates in an exclusive region of 32 by 30 um at x = 8 um, y = 100 um, beside the decode
registers. It read +83.2 ps at placement and +47.3 ps at the tree at 1,111.1 ps (run 3: +93.3
and +123.6 ps), and its global route overflowed by 885 tracks on 824 edges, 648 tracks after
the repairs (run 3: 648 and 576). The overflow left the centre of the band but gathered at
x = 200 to 240 um, beside the even line's multiplexer. Not adopted.

Outcome
-------

Adopted. The floorplan of the plan's specification is now the revised one, with every port's
register beside its pin; the overflow item stays open at 576 tracks.
