Integration notes
=================

These notes are for the core's integration team. They state what the sequencer expects of its
neighbours and of the level above it.

Allocation
----------

Allocation must provide 32 entries for the sequencer's micro-ops (``ALLOC_CREDITS``). The
credit round trip is six cycles at best: reserved in N, shown on the port four cycles later,
returned in that cycle, registered at the pin and usable in N one cycle after. Four micro-ops a
cycle need 24 credits plus four for each cycle of allocation's own turnaround, so 32 allow two
cycles of turnaround.

Allocation returns one credit for every slot that it received, whether it keeps the micro-op or
drops it, and it keeps that duty across its own warm reset. A warm reset that forgot the credits
owed would leave the sequencer's counter short for good, and at 0 the sequencer stops.
``core_rst_n`` is the cold reset of the whole core and resets allocation too, so the sequencer
restarts its counter at 32 and ignores ``alloc_credit`` while the reset is active. The sequencer
runs on for four or five core cycles after ``core_rst_n`` asserts, until its AXI port has
closed, and the slots that it shows then are undefined, so allocation must discard whatever it
receives while ``core_rst_n`` is active.

Decoders and back end
---------------------

``dec_ready`` falls as soon as ``core_rst_n`` asserts, without waiting for a clock edge.
``be_flush`` is also the warm reset of the core. Its pin drives the valid bits of the
allocation output registers directly, so its input budget (55% of the period outside the block)
leaves about 430 ps inside for that path, and the pin is placed at the east end of the south
edge, near those registers.

Clocks and resets
-----------------

``axi_clk`` must be ``core_clk`` divided by two, with rising edges aligned, and the two trees
balanced against each other at the level above, because the request handshake between the
domains is timed as synchronous paths. ``axi_rst_n`` must be shared with the AXI4-Lite master.
The slave's ready and valid outputs are registers that fall at the first ``axi_clk`` edge after
the reset asserts, and the AXI protocol leaves a transfer in that cycle to the reset of both
ends. A core reset closes the AXI port before the core logic takes it. The ready outputs fall at
the first ``axi_clk`` edge after the first ``core_clk`` edge of the reset, the core logic takes
the reset two core edges later, and on release the readies rise only after the core logic has
left it (interface specification, Resets). Both clocks must run while either reset is held.

The reset pins carry no input delay. Every path from them is bounded by one core period at each
speed grade (1,111.1 ps and 1,066.7 ps). For ``dec_ready``, which ``core_rst_n`` gates after its
register, the bound includes the decode output budget of 40%, so the block takes at most 60% of
a core period from the pin to ``dec_ready``. A reset that must keep a macro-op from being handed
over at a given edge must reach the pin at least that long before it. The bound also runs
through the synchronizers' asynchronous clears, which the functional SDC times by enabling the
timer's preset and clear arcs (``sta_preset_clear_arcs_enabled``), to the first register of the
core reset order and to the synchronous reset inputs of every AXI-domain register and of the
AXI reset's synchronizer in the core domain. Each of them takes an assertion by the first edge
that comes a full core period after the pin falls. The core logic takes its reset from the
order's second register, on ``core_clk`` paths. A level above that times these pins must enable
the same arcs, and the views' functional SDC sets the variable for that. On the layouts of
release 1.1, with sign-off's parasitics at the slow corner, the slack is 334.3 ps on
``dec_ready``, 653.5 ps on the order's first register and at least 291.7 ps on the AXI side at
900 MHz, and 307.7, 609.1 and 247.3 ps at 937.5 MHz (``runs/2026-12-23-release-1.1.rst``).

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold the ``core_clk``
flops and chain 7 the ``axi_clk`` flops, so the tester must budget ``scan_in[7]`` and
``scan_out[7]`` against ``axi_clk`` and the rest against ``core_clk``, as the block's shift
constraints do. The chains invert, because ASAP7's scan flop has only an inverted output.

Timing views
------------

``make views`` writes the hand-off views: a Liberty timing model and a SPEF for each of the
slow, typical and fast corners, each from a session of its own, the abstract LEF, the netlist
and the SDC of each mode. ``make views-check`` (part of ``make signoff``) reads the three
Liberty files and fails unless every delay arc, interpolated at common index points, is slower
at the slow corner than at the typical one and slower there than at the fast one, so that a
fast view carrying slow delays, which would hide hold misses at the level above, cannot pass.
On the layouts of release 1.1 sign-off reads 13.1 ps of hold at the fast corner in both modes
and 30.8 ps in scan shift at the slow corner (``runs/2026-12-23-release-1.1.rst``). Flat timing
at the level above usually reads a few picoseconds less hold than the block alone, so it should
still close without repair inside the block.

Each speed grade has its own view set, with the same files under the same names.
``build/useq/views`` is the 900 MHz base, signed off by ``signoff/useq.toml``.
``build/eco/views`` (``make eco-views``, checked by ``make eco-views-check``) is the 937.5 MHz
ECO database, with the functional SDC at a core period of 1,066.7 ps, signed off by
``signoff/useq_eco.toml``.

Physical
--------

The block uses M1 to M7 for signals and leaves one M7 track in three free for the core's
decode-to-rename wiring passing over it. M7 runs north to south in ASAP7, so the free tracks
serve wiring that crosses the block in that direction. Wiring from the decoders in the west to
allocation in the east would need another layer or a route around the block, which the core's
floorplan must settle. M8 and M9 carry power. The block is fed at its M9 pins.
The static drop limit of 2% per rail is the block's own share; the level above must budget its
own drop on top of it, since the drops add.

The abstract LEF (``useq.lef``) tells the core's router which tracks it may use. M1 to M6, M8
and M9 are closed over the whole block. M7 is given as drawn, with the power grid's pads, the
signal wires and the via landings each as a rectangle of its own (10,232 in both view sets of
release 1.1), so the 1,594 reserved tracks are open from edge to edge. The reservation itself stays in the
layout database and is left out of the abstract. ``make views-check`` and ``make
eco-views-check`` read each set's abstract with the routing blockages of its layout. They fail
if any M7 rectangle, obstruction or pin, overlaps a reserved track's wire (the track centre
plus or minus half the M7 width of 32 nm), or if fewer than a third of the M7 tracks, less
three, are reserved (1,591 of 4,782).

Every port's own register stands within 7.7 um of its pin on the layouts of release 1.1 (3.1
to 7.7 um, ``make port-check``), so the wire inside the block on each port path is short and the
timing model's port arcs change little between layouts. The exceptions are the flush register,
33.0 um from its pin, which lies under patch RAM 0, and the write error flag behind the four
write strobes, 9.4 to 11.0 um from their pins. Decode pins stand on the west edge below patch
RAM 1, allocation pins on the east edge above patch RAM 0.
