Core reset at the AXI port, the abstract's M7 and the reset bound
=================================================================

Runs: a flow build of 1fd6b35 at 8 threads (the layouts that release 1.1 carries), ``make
signoff`` of 1fd6b35 at 5 threads for each sign-off run, ``make signoff SIGNOFF_FLAGS=--record``
of 020b2c7 with ``make hold-gap`` after it, and testbench runs in Verilator on the RTL before
and after the change.

Transfers taken while the core logic was in reset
-------------------------------------------------

The requirements ask that no port accepts a transfer while the logic behind it is in reset.
Behind the AXI4-Lite port, register and store accesses are carried out by the core half of the
register block, which a core reset resets. In release 1.0 the AXI half lowered its readies on
``link_next = ~core_reset_in_axi``, the core reset after a two-flop synchronizer in
``axi_clk``, while the core logic took the reset at the first core edge after the pin fell. So
the readies stayed high for up to three ``axi_clk`` edges into the reset, and a transfer offered
then was taken and answered with SLVERR.

Gating the readies with the pin would let master and slave disagree about a transfer (review
row S3), and no register can fall before an assertion that comes just ahead of an AXI edge. So
the core logic now takes the reset later. ``useq_reset_order`` holds two core registers. The
first takes the synchronizer's output at the first core edge, C1, and the AXI half lowers its
link and readies at its next edge, A. The second register takes the reset from there, so the
core logic is reset from the second core edge after A (C4 or C5). On release the order runs the
other way, and the readies rise at the first AXI edge after the core logic has left the reset.
The register block carries out nothing once the close has begun, so a request that the AXI half
answers with SLVERR has changed nothing, and a write decided by C1 is answered normally. The
sequencer runs on for those four or five cycles, and its slots then are undefined.

.. list-table::
   :header-rows: 1

   * - At a core reset
     - Release 1.0
     - Release 1.1
   * - AXI readies low from
     - the third ``axi_clk`` edge after the assertion at the latest
     - A, the first ``axi_clk`` edge after C1
   * - Core logic in reset from
     - C1
     - C4 or C5 (second core edge after A)
   * - Handshakes after the core logic entered reset
     - up to three
     - none (``core_reset``, 90 resets)
   * - Write that meets the assertion
     - SLVERR, and a store line write may or may not have been written
     - normal answer if carried out by C1, else SLVERR and nothing changed

The ``core_reset`` run now ends with a sweep of 90 core resets: assertions in both core cycles
of an ``axi_clk`` period, 15 ps after an edge, a third in, just after the middle and 20 ps
before the next edge, held 8, 21 and 40 cycles, with AR, AW and W always offered and, in 24 of
them, write data and reads offered late so that a reset can split a write. It checks the
readies at every ``axi_clk`` edge from A to the edge after R4, ``alloc_valid`` from C4 or C5,
every response, the registers that the reset clears, and the first read and write after the
release. On the RTL of release 1.0 it fails at its first reset::

   [10624909 ps] cycle 9563, test core_reset: AXI ready aw/w/ar=111 before the axi_clk edge of
   cycle 9564, after A at 9562, with core_rst_n asserted

The always-offered master alone did not show the fault in the sweep: with every channel full,
the old RTL answered nothing after C1 and its readies stayed low. The first handshake after A
came in a reset with the data offered late (``AR at cycle 20322``, reset 73). On the new RTL the
sweep reports ``core resets at the port: 90; at A 32 taken, 22 answered; 152 SLVERR, 10 writes
OKAY from A on, 5 split writes``, and every run passes in Verilator and in the four-state
simulator. Sign-off allows twelve bench runs, so the sweep runs inside ``core_reset``
(``+test=core_reset_port`` runs it alone). The mutant miters of ``tests/mutants`` now hold the
order module, and the four proofs pass again.

What the bench cannot see: whether a refused PERR_COUNT write changed nothing, since the reset
clears the count anyway, and how close to an edge an assertion may come and still count from it,
which the specification leaves open (the bench accepts either edge in the last eighth of a
cycle).

The abstract's M7
-----------------

``write_abstract_lef -bloat_occupied_layers`` wrote one M7 obstruction over the whole block,
reserved tracks included. The view script now drops the reservation's obstructions from the
loaded database, which is never written back, writes the abstract twice, closed and with
``-bloat_factor 0``, and takes M7 from the second. ``scripts/check_abstract.py`` reads the
abstract and the routing blockages of the same layout, and ``views-check`` and
``eco-views-check`` run it on both view sets.

.. list-table::
   :header-rows: 1

   * - Abstract
     - Release 1.0
     - Release 1.1
   * - M7 rectangles
     - 1, over the whole block
     - 10,232, as drawn
   * - Reserved tracks left open
     - 0 of 1,593
     - 1,594 of 1,594 (4,782 tracks)
   * - Size
     - 104 KB
     - about 550 KB

::

   PASS abstract: 1594 of 4782 M7 tracks reserved and free, 10232 M7 rectangles read (0 of pins)
   FAIL abstract: 1593 of 1593 reserved M7 tracks blocked by 1 of 1 M7 rectangles read (0 of pins); 4780 tracks in all

The second line is the abstract of release 1.0. Sign-off plants the same whole-block rectangle
(fault ``abstract_blocks_reserved_tracks``). No pin is on M7, so the pin part of the check has
nothing to judge on this layout.

The reset bound
---------------

The timer follows a clear pin to its flop's output only when ``sta_preset_clear_arcs_enabled``
is 1, and neither the project nor sign-off set it. So the bound on the reset pins reached the
registers only through the scan-mode bypass that functional mode holds off. The functional SDC
now sets it. On the database of release 1.0 at the slow corner, the bound then read
``u_steer.flush_q`` at 653.3 ps through ``u_core_reset.second_stage``, where the bypass path had
read 528.5 ps. With the reset order, ``core_rst_n`` reaches only the first register of the order
through the clear. The core logic's reset is an ordinary ``core_clk`` path from the order's
second register. On the new layouts, with sign-off's database, libraries and parasitics of the
slow corner (``openroad`` reading the functional SDC):

.. list-table::
   :header-rows: 1

   * - Path from the reset pin
     - Slack at 1,111.1 ps
     - Slack at 1,066.7 ps
   * - ``core_rst_n`` to ``dec_ready``
     - 334.3 ps
     - 307.7 ps
   * - ``core_rst_n`` through ``u_core_reset.second_stage`` to ``u_core_order.close_link_q``
     - 653.5 ps
     - 609.1 ps
   * - ``axi_rst_n`` through ``u_axi_reset.second_stage`` to ``u_axi_reset_in_core.first_stage``
     - 291.7 ps
     - 247.3 ps
   * - ``axi_rst_n`` through ``u_axi_reset.second_stage`` to the AXI-domain registers
     - 463.6 ps at least
     - 419.2 ps at least

Sign-off's own ``setup.rpt`` shows the same figures for the paths that it lists. The bound
now covers 54 endpoints where it covered 612, since the core logic no longer takes the pin's
assertion directly (``excepted_endpoints``, recorded again). The crossings check failed on the
``other`` entry of the reset pins, which no path from ``core_rst_n`` matched any more. The
entry now names ``axi_rst_n`` alone, whose bypass still reaches 15 AXI-domain registers.

The new layout
--------------

The RTL change gives a new netlist, so the base was laid out again and the ECO round ran on it.
The floorplan scripts are unchanged. Figures of the whole sign-off runs, at SS for setup and FF
for hold:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (layouts of 126f48c)
     - Release 1.1 (layouts of 1fd6b35)
   * - Cells after synthesis
     - 23,052
     - 23,382
   * - Die
     - 305.9 x 205.5 um, 62,855 um\ :sup:`2`
     - 306.0 x 205.5 um, 62,878 um\ :sup:`2`
   * - Setup, base and ECO
     - +132.7 ps, +88.3 ps
     - +131.4 ps, +87.0 ps
   * - Hold at FF, shift at SS
     - +14.0 ps, +33.3 ps
     - +13.1 ps, +30.8 ps
   * - Core clock skew, sign-off (clock script)
     - 35.7 ps (31.7 ps)
     - 40.2 ps (37.3 ps)
   * - Port registers from the mean arrival, clock script (sign-off)
     - 14.9 ps (14.8 ps)
     - 19.5 ps (20.7 ps)
   * - SRAM clock leads
     - 52.5 to 56.7 ps (44.0 to 54.9 ps on sign-off's parasitics)
     - 50.5 to 55.5 ps (44.8 to 52.6 ps on sign-off's parasitics)
   * - SLVT share
     - 15.5%
     - 15.6%
   * - Hold gap between the extractions, registers under 30 ps and SRAM inputs
     - 9.9 ps, 17.1 ps
     - 5.7 ps, 16.6 ps
   * - Global-route overflow, before and after the repairs
     - 276, 134 tracks
     - 302, 218 tracks
   * - Wire, power
     - 649.8 mm, 86.6 mW
     - 648.6 mm, 86.3 mW
   * - Static drop
     - 0.67%
     - 0.65%
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20 (survivors 12, 29, 100 and 105)

The overflow after the global route's repairs is 218 tracks, against 134 on the layouts of
release 1.0 and 218 and 489 on two other placer draws of that netlist
(``2026-12-22-rail-via-columns.rst``), summed over the congestion reports of the global route
stage. Detailed routing finished with no violation.
