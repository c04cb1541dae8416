Microcode sequencer: design specification
=========================================

The sequencer ``useq`` sits between the instruction decoders and the allocation queue of one
core of an x86-class out-of-order processor. Complex macro-ops arrive from the decoders, each is
mapped to the entry of its microcode flow, the flow is read from an on-die store of eight SRAM
banks (with two patch RAMs beside them), and up to four expanded micro-ops a cycle leave for
allocation. The block is one flat level in ASAP7 with ten fakeram7 macros. It is signed off at
900 MHz and then raised to 937.5 MHz by a timing ECO on the routed database.

What is seen at the ports and registers, with formats and cycle-exact behaviour, is in the
interface specification (``doc/interface.rst``). This document gives the structure behind it:
units, pipeline, memories, clocks, floorplan and the budgets that the constraints and the flow
follow.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Unit
     - Module
     - Holds
   * - Decode queue
     - ``useq_decq``
     - input register, eight entries of packet and entry address
   * - Entry point
     - ``useq_entry``
     - entry PLA (12-bit key, 256 product terms), 32 override registers
   * - Next address
     - ``useq_nxt``
     - fetch address, four-entry return stack, four 16-bit loop counters, ``PATCH_SLOTS``
       match registers, credit reservation and flow control
   * - Store
     - ``useq_store``
     - bank address and enable logic, ten macro wrappers, bank multiplexers, the even and odd
       line registers, parity check
   * - Steering
     - ``useq_steer``
     - eight-to-four selector, field substitution, output registers
   * - Registers
     - ``useq_csr``
     - AXI4-Lite slave on ``axi_clk``, request handshake, control and status, error log,
       256-bit staging line
   * - Reset order
     - ``useq_reset_order``
     - the two core-domain registers that close the AXI port before the core logic takes a
       core reset
   * - Wrappers
     - ``useq_clock_gate``, ``useq_reset_sync``, ``useq_sync2``, ``useq_sram_256x256``,
       ``useq_sram_64x256``
     - kit clock gate, reset synchronizer, two-stage synchronizer, SRAM macros

Pipeline
--------

With a macro-op accepted in cycle *a* into an idle sequencer:

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - Cycle
     - Stage
     - Work
   * - *a*
     - I
     - handshake, packet into the input register
   * - *a* + 1
     - E
     - PLA and override lookup, entry written into the queue
   * - *a* + 2
     - N
     - next-address select and patch match, fetch address register
   * - *a* + 3
     - D
     - bank addresses and enables travel to the ten macros
   * - *a* + 4
     - R
     - SRAM access, bank multiplexers into the even and odd line registers
   * - *a* + 5
     - S
     - select four of eight micro-ops, substitute fields, output registers
   * - *a* + 6
     -
     - first micro-op on the allocation port (limit: six cycles)

The redirect loop is R, N, D. A line read in cycle *r* is decoded in N in cycle *r* + 1, the
target is registered at the end of that cycle, travels in D in *r* + 2 and is read in *r* + 3.
A taken micro-branch, loop-back or flow end therefore costs three cycles from its line to its
target, the limit, and the two sequential fetches behind it are discarded with their credits
returned.

N is kept short by computing ahead of it everything that does not depend on the line just
read: the sequential address, the return and entry candidates, each candidate's compare with
every match register (its line, and the next line for windows that span two), the registered
condition flags and, for each loop counter, a registered flag for "reaches zero on this
decrement". N then decodes the sequencing word and makes a one-hot choice among precomputed
addresses and match results. Only the word's own target is compared with the match registers
in N itself, in parallel with the decode.

Memories
--------

A line holds four 54-bit micro-op templates, a 32-bit sequencing word and eight parity bits,
exactly 256 bits, so a store line is one row of a ``fakeram7_256x256``. Line *L* of the store is
in bank ``L[2:0]`` at row ``L[10:3]``. Patch line *P* is in patch macro ``P[0]`` at row
``P[6:1]``. Each fetch reads lines *L* and *L* + 1, which always lie in two different macros of
one space, so one read port a macro serves a window of four micro-ops at any alignment.

fakeram7 has no write mask, so loading assembles a full line in the staging line first. The
kit ships only a typical timing view of fakeram7, with 50 ps of hold on every input that also
applies at the fast corner. Timing figures that rest on it are estimates, and the constraints
derate the macros by 10%.

Clocks and resets
-----------------

``core_clk`` runs at 900 MHz (1,111.1 ps). ``axi_clk`` is half of it, synchronous and
edge-aligned, so the AXI request handshake is timed as ordinary synchronous paths. Scan shift
runs both clocks at 100 MHz.

Each reset has a two-flop synchronizer of its own clock, asserting asynchronously and
releasing synchronously, and the logic behind it resets synchronously, so that every other
flop can be a scan flop. The core domain sees the AXI reset through a plain two-stage
synchronizer. A core reset reaches the AXI domain through two registers of the core domain
that order it: the AXI half lowers its readies first, the core logic takes the reset two core
edges later, and on release it leaves the reset before the readies rise again. The SRAM
clock pins hang on the register tree about 50 ps earlier than the registers that drive their
inputs, so that the macros' 50 ps of input hold is met without hold buffers. Port registers are
balanced within 30 ps of the mean arrival.

Each SRAM clock pin is driven by a branch of two buffers, a head on the ungated tree net that
it taps and a tail beside the pin. The head stands at that net's pin nearest the macro (its
driver or one of the tree buffers that it drives), so that the unbuffered link to the tail is as
short as the net allows: sign-off's extraction takes a long straight wire as one piece with its
capacitance at its ends and reads such a link slower than the flow's finer extraction, by 11 ps
on a 245 um link to patch RAM 1 that ran from the tree's root
(``runs/2026-12-22-placement-routability.rst``). The tree stage chooses the tap and the head's size from
the placement estimate, which misses the routed arrival by up to about 30 ps on the long
branches from the tree's root. After detailed routing, the flow therefore extracts the routes
and trims every branch that leads its registers by less than 50 or more than 60 ps, aiming at
55 ps: sign-off's extraction reads these leads up to about 10 ps below the flow's
(``runs/2026-12-22-sram-lead-aim.rst``), so the aim carries that gap above the plan's 50 ps. The head
changes only its threshold voltage, which keeps its footprint and the tree's wires, and the
tail changes its size or threshold voltage and is routed again. The tail stays at BUFx4f or
larger, which holds the slew at the macro's 25 fF clock pin under 50 ps at the typical corner
(under 80 ps at the slow one), within the 60 ps that the registers get. The branch stays RVT,
like the tree, unless another threshold voltage brings the lead at least 2 ps closer to 55 ps.
Because this comes after the last hold repair, the stage then times hold on the SRAM inputs at
the fast corner and stops the flow if any input misses. The clock check holds every lead within
30 to 70 ps and the slew at every SRAM clock pin to 60 ps at the typical corner.

Floorplan
---------

Data flows west to east. The entry PLA with its overrides and the AXI logic sit in the west
part of the middle band and the southwest corner, while the queue, whose fields steering
substitutes, spreads along the band toward the east. The eight banks stand in four columns of
two, the lower-numbered bank of each pair on the south edge and the other on the north edge,
so that the read-data pins of every bank, which fakeram7 has at one end of its west edge, face
the middle band between the rows. The south banks are mirrored (MX) and the north ones stand
upright (R0), with their pins in a channel on the west side of the column, except banks 4
and 6, which are turned to face east (R180 and MY) into the channel of banks 0 and 2.

The columns follow the two line multiplexers. Line L is in bank L[2:0], and patch line P in
patch RAM P[0], so the even line takes banks 0, 2, 4 and 6 and patch RAM 0, and the odd line
the other five. Synthesis builds each line multiplexer as a chain of two gates per bit. The
first takes a pair of banks and a patch RAM (banks 0 and 2 with patch RAM 0, banks 1 and 3
with patch RAM 1), the second takes the other pair, and the line register stands beside the
second. A column holds one pair, and each line's macros stand together. From west to east:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Macros
     - Orientation
     - Pin side
   * - Patch RAM 1, northwest corner, flush with the west and north core edges
     - MY
     - east, into the first channel (30 um)
   * - Banks 1 (south) and 3 (north)
     - MX, R0
     - west, into the first channel
   * - Banks 5 and 7
     - MX, R0
     - west, channel of 18 um
   * - Banks 4 and 6
     - R180, MY
     - east, into the channel of banks 0 and 2
   * - Banks 0 and 2
     - MX, R0
     - west, channel of 18 um
   * - Patch RAM 0, east end of the south row
     - MX
     - west, channel of 18 um

Every macro has a halo of 2 um, and the first channel takes the width that the other columns
leave. Soft blockages keep the placer's logic out of every channel that pins face; the channel
west of banks 4 and 6, which no pins face, is open to it, like the east end north of patch
RAM 0. The macro script finds the pairs in the netlist (two banks pair when their ``rd_out[0]``
pins drive a common cell) and stops if a pair or its patch RAM breaks the line rule. In the
base of commit 492c0c8 the odd line registers stood between x = 113 and 221 um (median 122 um) and the
even ones between x = 123 and 235 um (median 218 um). Over the column of banks 0 and 2, 768
read-data bits still cross, because both lines run east to steering and patch RAM 0's read data
run west to their gate. With both patch RAMs at the east end, as the first floorplan had them,
1,024 bits crossed there and the 512 of banks 4 and 6 also crossed the two middle columns. With
banks 4 and 6 facing west, as they did until commit 5032093, their 512 read-data bits still
crossed their own column in the band to the even line's second gate, east of it: 2,111 nets
then crossed the band at x = 185 um, against 1,658 with the banks turned east. Global routing
after the repairs overflowed the derated capacity by 784 tracks with both patch RAMs at the east
end, by 183 tracks with patch RAM 1 in the corner, by 576 once the port registers stood beside
their pins (below), and by 296 with banks 4 and 6 facing east; with the port registers also
held in place after detailed placement it overflowed by 518 tracks, where banks 4 and 6 facing
west gave 601. The placer stopped swelling cells with the most crowded 5% of gcells at 1.08
times its target horizontally; aiming it at 0.9 of the derated capacity brought the overflow
after the repairs to 217 to 243 tracks over three seeds, against 518 to 595, for about 4% more
wire, and the signed-off base overflows by 134 tracks on 133 edges. All of it lies on edges with
free tracks, along the band on the nets of the patch match and odd line registers, whose count
across the band no placement changes (``runs/2026-12-21-west-patch-ram.rst``,
``runs/2026-12-21-floorplan-revision.rst``, ``runs/2026-12-22-east-facing-banks.rst``,
``runs/2026-12-22-placement-routability.rst``).

The middle band holds the next-address unit, the bank multiplexers and the line registers.
Steering and the output registers stand at the east end, north of patch RAM 0 and against the
east edge.

The outline is sized so that the standard cells, counted as scan flops, and the macros fill 48%
of the core, at an aspect ratio of 3:2. With 48 patch slots the first synthesis gives
3,651 um\ :sup:`2` of cells and the macros 25,456 um\ :sup:`2`, so the core needs
(3,651 + 25,456) / 0.48 = 60,640 um\ :sup:`2`, or 301.6 by 201.2 um. The macros take 88% of
what is placed, so the outline follows them and changes little with the logic. The outline joined
the limits at RTL freeze as a goal on die area of 61,600 to 64,100 um\ :sup:`2` (62,855
um\ :sup:`2` at freeze, within 2%).

The first plan guessed 50,000 cells. With ``PATCH_SLOTS`` at its maximum of 48 the trial
synthesis gave 23,052 cells, and the planned size is corrected to that count. Nothing is added
to reach a size, and the limits keep their ceiling of 100,000 cells.

Pins are placed by interface: decode on the west edge below patch RAM 1, allocation on the
east edge above patch RAM 0, the back-end flags, AXI4-Lite, clocks and resets on the south edge (AXI at its west
part, clocks and resets in the middle and ``be_flush`` at the east end, near the output
registers that it clears), and scan on the north edge.

Every port's own register stands beside its pin, as the port rule requires. Before the first
global placement the flow finds, for each data port, the register that the port reaches through
the fewest cells (at most two) when no other port reaches it as directly, sets it beside its pin
and holds it there through global placement; legalization then moves it a little like any other
cell, and from there on it is held in place through the clock tree and global route repairs,
whose legalization once pushed the ``s_axi_awready`` register 6 um aside for the cells that they
added. Left to itself the placer had pulled the decode packet's input register up to 283 um east,
to the queue entries that it feeds. The flush register cannot stand at its pin, which lies under
patch RAM 0: it stands west of the macro, 33.0 um from the pin on the layouts of release 1.1.
The four write strobes share one register, the write error flag, which they reach through three
cells of the synthesized netlist, so the flow leaves it to the placer; it stands 9.4 to 11.0 um
from their pins there (``make port-check`` in the run of ``runs/2026-12-23-core-reset-order.rst``). The
floorplan's own check (``flow/scripts/check_port_registers.tcl``) holds every port register
within 10 um of its pin, or of the nearest point clear of a macro at the pin.

The power grid uses M1 and M2 rails, M5 and M6 straps (M5 also over the macros, onto their M4
pins, and M6 only every 10.8 um, since over the macros it is the only horizontal signal layer)
and wide M8 and M9 straps, joined by via stacks through M7 with no M7 straps. One M7 track in
three is taken from the router for the core's wiring over the block, and the grid's M7 landing
pads stay off those tracks. Signals use M2 to M7. The M8 and M9 straps stand every 10.8 um
over the whole core, so they cross every macro, patch RAM 1 in its corner included.

Scan
----

Every flop but the four of the reset synchronizers becomes a scan flop after the floorplan.
Eight chains are stitched by location after the first global placement, none of them mixing
``core_clk`` and ``axi_clk``, and ``scan_en`` is buffered as a tree. ASAP7's scan flop has
only an inverted output, so the chains invert from stage to stage. No chain may end on a
synchronizer's first stage, where ``scan_out`` would load it. The stitch script moves such a flop
back along its chain and finds it by its register name (``first_stage`` in the synchronizer
wrappers) or by a data cone that starts at a flop of the other clock within three cells.
Synthesis merges the scan-mode bypass of the reset synchronizers into the data logic, so the
cone alone misses the one that takes the AXI reset into the core domain.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Base
     - ECO
   * - Core period, AXI period
     - 1,111.1 ps, 2,222.2 ps
     - 1,066.7 ps, 2,133.3 ps
   * - Decode port budget (40%)
     - 444.4 ps
     - 426.7 ps
   * - Allocation port budget (45%)
     - 500.0 ps
     - 480.0 ps
   * - Back-end flags budget (55%)
     - 611.1 ps
     - 586.7 ps
   * - AXI4-Lite budget (50% of its period)
     - 1,111.1 ps
     - 1,066.7 ps
   * - Setup and hold uncertainty
     - 30 ps, 8 ps
     - 30 ps, 8 ps
   * - SLVT share of cells
     - about 30% at most
     - 35% at most

The redirect loop has the period less the flop's clock-to-output and setup, 30 ps of
uncertainty and the 5% derate, about 950 ps at base and 905 ps after the ECO. The SRAM read
path takes about 240 ps of the R cycle (218 ps typical access, derated by 10%).

Since the ECO may touch at most 3% of instances, it can move the SLVT share by no more than
three points. The base is therefore repaired against 1,066.7 ps where that costs little, while
its constraints and sign-off stay at 900 MHz.

Hold is repaired with a margin of 15 ps at both corners at the clock tree and global route,
on estimated wires, and once more on the extracted routes after detailed routing, where a round
of the ECO script with setup left alone repairs every end under 15 ps at either corner. That
last round was added when a path from ``scan_in[1]`` to the first flop of its chain, two
inverters long, read +33.9 ps on placement-estimated wires and -4.2 ps at sign-off, since its
routed wires carried 55% to 65% of the estimated capacitance. Sign-off reads the worst hold about
5 ps below the flow's own figure, and flat timing of the core around the block can take another
4 to 6 ps from a block's hold, so we keep about 10 ps at sign-off rather than a few. The flow
times scan shift through the functional constraints with the scan controls left free, so the
scan ports carry the same clocks there as in shift mode (chain 7 on ``axi_clk``), and hold on
the shift paths is repaired with the rest. The SRAM inputs get 10 ps more, as 18 ps of hold
uncertainty at the macro clock pins in the flow's constraints alone, because sign-off's
extraction makes the long SRAM clock branches slower at the fast corner than the flow's does.
``make hold-gap`` compares the two pin by pin after a sign-off run; the timers agree within
about 1 ps on sign-off's own parasitics, so the gap is the extraction, which reads long clock
wires slower at sign-off. The round after routing kept 10 ps until sign-off read an end from a
scan input 6.5 ps below the flow, at +6.9 ps; it now keeps 15 ps. On the layouts of release
1.1, sign-off reads endpoints under 30 ps at most 5.7 ps below the flow and keeps 13.1 ps of
hold, and every SRAM input keeps 33.7 ps (``make hold-gap`` after the recorded run of
``runs/2026-12-23-core-reset-order.rst``; ``runs/2026-12-21-hold-gap.rst``,
``runs/2026-12-22-sram-lead-aim.rst``). The clock check runs on the flow's extraction and again
on sign-off's parasitics of the slow corner, where the SRAM leads read 44.8 to 52.6 ps against
50.5 to 55.5 ps.

RTL freeze
----------

The RTL is frozen at commit 0473905, with ``PATCH_SLOTS`` at 48. At freeze the synthesized
netlist had 23,052 cells, and the base signed off then had 31,077 placed cells (4,351 um\ :sup:`2`)
on a die of 305.9 by 205.5 um with a core of 301.6 by 201.2 um, at 48.9% utilization with the
macros and taps. Later RTL changes need a reason from a report, a review or a failing test, and
after base sign-off they come as ECO patches in ``eco/`` or with a new run of the base and then
the ECO, both grades signed off again. Release 1.1 is the one such change so far: the core
reset order (review row S3), made in the RTL with a new run of the base, whose netlist has 23,382
cells on a die of 306.0 by 205.5 um (``runs/2026-12-23-core-reset-order.rst``).
