Design review
=============

The plan was reviewed before design work from the requirements and the plan alone, and a
second reading of the plan later added the cases S1 to S5. The floorplan with patch RAM 1 at the
west end was reviewed in the same way, from the requirements and the specification, and added
F1 to F5; turning banks 4 and 6 to face east added F6, and comparing the flow's hold and clock
figures with sign-off's, pin by pin, added F7. Each row gives the failing case as it
was worked through, its severity, the fix now in the specification, and the test or run that
covers it. Runs are those of the top-level testbench (``+test=NAME``) unless named otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With 16 credits the credit round trip (reserved in N, on the port four cycles later,
       returned, registered at the pin) limits a straight-line flow to 3.2 micro-ops a cycle
     - serious
     - ``ALLOC_CREDITS`` is 32, so two cycles of allocation turnaround still give four a cycle.
       The integration notes state it as what allocation must provide
     - ``workload`` (``FIGURE uops_per_cycle`` with credits returned one cycle after
       receipt), ``credits`` (starved allocation, no overflow)
   * - R2
     - A toggle handshake between the two clocks is left out of step when one domain is reset
       alone, so the core replays a stale or phantom access
     - serious
     - Four-phase request and acknowledge, both ends cleared while either domain is in reset,
       AXI readies low until both domains are out of reset
     - ``axi_reset``, ``core_reset`` (each reset alone in mid-traffic, then an access in the
       first cycle after it ends)
   * - R3
     - A window starting at offset 2 of a line whose successor is patched was sent to the patch
       target at offset 2, delivering the wrong micro-ops
     - serious
     - A hit on the second line only cuts the window after the first line. The next fetch is
       the patch target at offset 0
     - ``patches`` (all four offsets, reached sequentially and by branch)
   * - R4
     - A flush registered at the pin arrives one cycle too late to stop the output registers
       from showing flushed micro-ops
     - serious
     - The flush pin clears the output valid bits directly, with the pin at the east end of the
       south edge. Reserved credits of discarded work return
     - ``flush`` (flush at every stage of a flow), timing of the ``be_flush`` path
   * - R5
     - A late SRAM clock raises the hold requirement on 2,656 macro inputs to four or more
       buffers each
     - serious
     - SRAM clock pins are placed about 50 ps ahead of the registers that drive them, with no
       multicycle on the write data
     - first clock tree run (macro against register arrival, FF hold slack, hold buffers);
       clock check and FF hold on the macro inputs in every whole sign-off run
   * - R6
     - The ECO may touch 3% of instances, too few to buy back 44 ps on every core path with
       the SLVT cap binding
     - serious
     - The base is repaired against 1,066.7 ps where that is cheap, with SLVT up to about 30%,
       while its constraints stay at 900 MHz
     - placed and routed timing reported against both periods, Vt share script
   * - R7
     - ``core_rst_n`` falls in mid-cycle while a transfer is offered, and a registered ready
       stays high to the end of the cycle
     - serious
     - ``dec_ready`` is gated by the ``core_rst_n`` pin after its register. The AXI readies are
       handled by S3 below
     - ``core_reset`` (reset asserted between clock edges with a transfer offered)
   * - R8
     - ``core_rst_n`` alone restarts the credit counter full while allocation still holds
       slots, so allocation overflows
     - serious
     - ``core_rst_n`` is stated to reset allocation too, and ``alloc_credit`` is ignored during
       the reset
     - ``core_reset`` (credits outstanding at the reset)
   * - R9
     - A warm reset on ``core_rst_n`` cleared ``LOCK`` and opened the signed store to writes
     - minor
     - ``core_rst_n`` is the cold reset only. A warm reset reaches the sequencer as
       ``be_flush``
     - ``axi`` (store write after ``LOCK``, after a flush and after ``core_rst_n``)
   * - R10
     - The planned cell split had no line for clock tree, hold and repair buffers
     - minor
     - A line of 5,000 cells for them. The split is replaced by the first synthesis
     - first synthesis cell count by unit
   * - S1
     - A window that spans two lines passes a taken branch or a flow end, and delivers two
       micro-ops of other code. It was also open which of the two sequencing words acts
     - serious
     - Only the first line's word acts. A control word cuts the window after its own line, and
       the next line's word acts when that line leads a later window
     - ``windows`` (every entry offset, every control word)
   * - S2
     - Allocation holds all 32 slots when the core takes a warm reset. If allocation forgets
       the credits it owes, the counter stays at 0 and the sequencer hangs
     - serious
     - The interface specification requires allocation to return a credit for every slot that
       it received, across its own warm reset. The sequencer cannot tell which slots
       allocation dropped, so the duty lies with allocation
     - ``flush`` (flush with allocation stalled, credits returned after it)
   * - S3
     - Gating the AXI readies with ``core_rst_n`` lets master and slave disagree about a
       transfer when the core reset asserts late in an ``axi_clk`` cycle. Lowering them only
       after a synchronizer in ``axi_clk`` instead left up to three handshakes after the core
       logic had taken the reset
     - serious
     - AXI readies come from registers only, and the core domain orders a core reset
       (``useq_reset_order``). The AXI half lowers its readies at its first edge after the core
       domain has taken the reset request, the core logic takes the reset two core edges after
       that, and on release it leaves the reset before the readies rise. A transfer taken before
       the readies fall completes with SLVERR and changes nothing, unless the core domain had
       already carried it out. ``axi_rst_n`` is shared with the master, so its own assertion
       needs no gate
     - ``core_reset``, whose sweep of 90 resets asserts in each core cycle of an ``axi_clk``
       period with AR, AW and W always offered
   * - S4
     - A reset that asserts asynchronously reaches flops of the other, running domain, which
       can capture it in different cycles and hang the handshake
     - serious
     - The core domain sees the AXI reset only through a two-stage synchronizer of its own
       clock, which synchronizes assertion and release. The AXI domain sees a core reset only
       through the core reset order's registers, which took it at least a core cycle earlier
     - ``axi_reset``, ``core_reset``; crossings check of the sign-off run
   * - S5
     - Power via stacks from M6 to M8 land on M7 and can cut the tracks reserved for the
       core's wiring, which block checks do not see
     - serious
     - The grid must keep its M7 landing pads off reserved tracks. The floorplan check counts
       power shapes on reserved M7 tracks
     - floorplan check (``scripts/check_floorplan``)
   * - F1
     - Patch RAM 0 and banks 0 and 2 face west while steering lies east, so over their column
       768 read-data bits cross the band (both lines east, patch RAM 0 west), not the 256 that
       the specification first counted
     - moderate
     - The count in the specification is corrected. Facing banks 0 and 2 east into a channel
       shared with patch RAM 0 was not taken, because the gate of banks 4 and 6 stays last in
       the netlist's chain and its input would still run west. In the signed-off base the
       global route leaves 25 tracks over that column above the derated capacity, on edges
       with free tracks
     - ``runs/2026-12-21-floorplan-revision.rst`` (congestion report of run 3)
   * - F2
     - The first channel carries the pins of patch RAM 1 and of banks 1 and 3 in 30 um, 35 wires
       an um against 29 in the 18 um channels, and the row has no room to widen it
     - moderate
     - None. In the signed-off base the global route leaves 1 track in the first channel
       above the derated capacity, and the channels route clean
     - ``runs/2026-12-21-floorplan-revision.rst`` (run 3)
   * - F3
     - ASAP7's M7 runs north to south, while the core's decode-to-rename wiring over the block
       presumably runs west to east, so the reserved tracks may not serve it
     - moderate
     - None in the block. The requirements fix the reservation on M7, and its direction is a
       question for the core's floorplan, recorded in the integration notes
     - integration notes
   * - F4
     - The specification gave no grid pitches or IR figure for the corner patch RAM, and
       nothing showed that the M8 and M9 straps cross it
     - minor
     - The specification states that the M8 and M9 straps cross every macro. Static drop is
       measured with every macro active
     - IR check of the sign-off run, ``make ir-check``
   * - F5
     - Patch RAM 0's orientation, the edge of each bank of a pair and the halos were not stated,
       and two sentences on the channels were out of date
     - minor
     - The specification now lists every macro's orientation, pin side and channel, and the
       halo
     - floorplan check (``scripts/check_floorplan``)
   * - F6
     - Banks 4 and 6 faced west, while their gate, the last of the even line's chain, stands
       east of their column beside the even line registers, so their 512 read-data bits crossed
       their own column in the band, where M6 is the only horizontal layer over the macros
       (2,111 nets across x = 185 um in the base of commit f739bf6)
     - moderate
     - Banks 4 and 6 face east (R180, MY) into the channel of banks 0 and 2, and the channel
       west of them, which no pins face, is open to logic: 1,658 nets across x = 185 um, and
       global-route overflow after the repairs of 296 tracks instead of 576, or 518 instead of
       601 with the port registers held after detailed placement. The plan's rule that
       every bank's pin edge faces west gives way for this pair; the read-data pins still face
       the band, the 18 um channel that banks 0, 2, 4 and 6 now share leaves no global-route
       overflow outside the band, and the fakeram7 view allows both orientations (symmetry X
       and Y). The floorplan check holds one orientation per
       column and a soft blockage in every pin channel
     - ``runs/2026-12-22-east-facing-banks.rst``; floorplan check (``scripts/check_floorplan``)
   * - F7
     - Each SRAM clock branch's head stood at the driver of the tree net that it taps, so patch
       RAM 1's unbuffered link ran 245 um from the tree's root. Sign-off's extraction reads such
       a wire slower than the flow's, and on sign-off's parasitics the macro led its input
       registers by 27.6 ps, outside the clock check's 30 to 70 ps around the plan's 50 ps,
       where the flow read 43.1 ps. The same effect on the longer tree took an end from a scan
       input to +6.9 ps of hold at sign-off where the flow read +13.4 ps
     - moderate
     - Each head stands at its tapped net's pin nearest the macro (longest link 162 um), the
       route stage's hold round keeps 15 ps instead of 10, the clock check runs again on
       sign-off's parasitics, and the trim aims at 55 ps to allow for sign-off's reading:
       leads 44.0 to 54.9 ps there, hold +14.0 ps at sign-off
     - ``runs/2026-12-22-placement-routability.rst``, ``runs/2026-12-21-hold-gap.rst``,
       ``runs/2026-12-22-sram-lead-aim.rst``; ``make clock-check-signoff`` in the project
       checks
