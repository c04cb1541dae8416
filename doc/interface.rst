Interface of the microcode sequencer
====================================

The sequencer ``useq`` takes complex macro-ops from the decoders, runs their microcode flows
out of an on-die store and sends up to four expanded micro-ops a cycle to the allocation queue.
This document gives what is seen at its ports and registers, cycle by cycle where it matters.
A testbench written from it alone must be able to predict every micro-op slot, every AXI4-Lite
response and the error log. Cycle numbers count ``core_clk`` rising edges.

Ports
-----

Every input is registered at the boundary in its own clock, and every output comes from a
register, with the exceptions given under each interface.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 900 MHz (1,111.1 ps) at base, 937.5 MHz after the timing ECO
   * - ``core_rst_n``
     - in
     - async
     - Cold reset of the core domain, active low, asserted asynchronously
   * - ``axi_clk``
     - in
     -
     - AXI4-Lite clock, half of ``core_clk``, synchronous and edge-aligned (its rising edges
       fall on every second ``core_clk`` rising edge)
   * - ``axi_rst_n``
     - in
     - async
     - Reset of the AXI4-Lite domain, active low, asserted asynchronously
   * - ``dec_valid``
     - in
     - core
     - A macro-op is offered on ``dec_packet``
   * - ``dec_ready``
     - out
     - core
     - The sequencer can take a macro-op. Registered, then gated by ``core_rst_n`` (low as
       soon as the reset asserts)
   * - ``dec_packet[95:0]``
     - in
     - core
     - Macro-op packet, format below
   * - ``alloc_valid[3:0]``
     - out
     - core
     - Slot *k* holds a micro-op. Set bits are contiguous from bit 0
   * - ``alloc_uop[383:0]``
     - out
     - core
     - Four 96-bit slots, slot *k* in bits ``96k+95:96k``
   * - ``alloc_credit[2:0]``
     - in
     - core
     - Credits returned by allocation this cycle, 0 to 4
   * - ``be_flush``
     - in
     - core
     - Flush from the back end (also the warm reset of the core)
   * - ``be_cond[7:0]``
     - in
     - core
     - Condition flags for micro-branches
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - axi
     - AXI4-Lite slave: ``awaddr[16:0]``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bresp[1:0]``,
       ``araddr[16:0]``, ``rdata[31:0]``, ``rresp[1:0]`` with their ``valid`` and ``ready``.
       Every output comes from a register
   * - ``scan_en``, ``scan_mode``
     - in
     - 
     - Scan shift enable (also the clock gates' test enable) and test mode. Both are 0 in
       functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 
     - Eight scan chains, stitched in the layout. Outside scan shift ``scan_out`` carries no
       meaning: the RTL drives 0 and the netlist the chains' last flops

Formats
-------

Micro-address
~~~~~~~~~~~~~

A micro-address has 14 bits. Bit 13 selects the space (0 for the store, 1 for the patch RAM),
bits 12:2 give the line and bits 1:0 the micro-op within the line. The store has 2,048 lines.
The patch RAM has 128 lines, so in patch space bits 12:9 are 0 and are ignored on use.
Line *L* + 1 means the next line of the same space, wrapping from the last line to line 0.

Macro-op packet
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 11:0
     - ``key``
     - Opcode key, looked up in the entry PLA and the overrides
   * - 19:12
     - ``dst``
     - Destination register, substituted into micro-ops
   * - 27:20
     - ``src1``
     - First source register
   * - 35:28
     - ``src2``
     - Second source register
   * - 67:36
     - ``imm``
     - 32-bit immediate
   * - 83:68
     - ``count``
     - 16-bit count, loaded into a loop counter by ``LDM``
   * - 95:84
     - ``tag``
     - Macro-op tag, copied into every slot of its flow

Line
~~~~

A line has 256 bits: four 54-bit micro-op templates (template *k* in bits ``54k+53:54k``), the
32-bit sequencing word in bits 247:216 and eight parity bits in 255:248. Parity bit *i*
(bit 248 + *i*) is the XOR of line bits ``31i+30:31i``, so that each group of 31 bits and its
parity bit have even parity. A line in which any group fails is a parity error. Its sequencing
word still acts. Every slot delivered from an erroneous line has its ``error`` bit set. Each
window that delivers a micro-op from an erroneous line adds one to ``PERR_COUNT`` for that line
(two when both of its lines are erroneous and deliver), and ``PERR_ADDR`` takes that line, the
second one when both are. Lines that are read but supply no delivered micro-op are not logged.

Micro-op template
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 15:0
     - ``uop``
     - Micro-op code, copied to the slot
   * - 23:16
     - ``dst``
     - Destination register
   * - 31:24
     - ``src1``
     - First source register
   * - 39:32
     - ``src2``
     - Second source register
   * - 47:40
     - ``imm8``
     - Short immediate
   * - 48
     - ``sub_dst``
     - 1: the slot's ``dst`` is the packet's ``dst``
   * - 49
     - ``sub_src1``
     - 1: the slot's ``src1`` is the packet's ``src1``
   * - 50
     - ``sub_src2``
     - 1: the slot's ``src2`` is the packet's ``src2``
   * - 53:51
     - ``imm_sel``
     - Slot immediate: 0 ``imm8`` sign-extended, 1 ``imm8`` zero-extended, 2 packet ``imm``,
       3 packet ``count`` zero-extended, 4 packet ``imm`` plus ``imm8`` sign-extended
       (modulo 2\ :sup:`32`), 5 to 7 as 0

Sequencing word
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 3:0
     - ``op``
     - Operation, table below
   * - 6:4
     - ``cond``
     - Condition flag index for ``BR`` and ``BRN``. Bits 5:4 give the counter index for
       ``LOOP``, ``LDI`` and ``LDM``
   * - 21:8
     - ``target``
     - Target micro-address for ``JMP``, ``BR``, ``BRN``, ``CALL`` and ``LOOP``
   * - 23:8
     - ``value``
     - Counter value for ``LDI``

Bits 7 and 31:24, and bits 31:22 outside ``LDI``, are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - ``op``
     - Name
     - Next micro-address after the line (*L* is the line, ``next`` is line *L* + 1 at offset 0)
   * - 0
     - ``SEQ``
     - Sequential
   * - 1
     - ``JMP``
     - ``target``
   * - 2
     - ``BR``
     - ``target`` if condition flag ``cond`` is 1, else ``next``
   * - 3
     - ``BRN``
     - ``target`` if condition flag ``cond`` is 0, else ``next``
   * - 4
     - ``CALL``
     - ``target``, and ``next`` is pushed on the return stack
   * - 5
     - ``RET``
     - The return stack's top entry, which is popped
   * - 6
     - ``LOOP``
     - If counter ``cond[1:0]`` is 1, it becomes 0 and the flow goes to ``next``.
       Otherwise the counter is decremented (0 becomes 0xFFFF) and the flow goes to ``target``
   * - 7
     - ``LDI``
     - Sequential. The counter takes ``value``
   * - 8
     - ``LDM``
     - Sequential. The counter takes the packet's ``count``
   * - 9
     - ``END``
     - The flow ends, and the next macro-op's flow starts
   * - 10 to 15
     -
     - Reserved, acting as ``END``

``SEQ``, ``LDI`` and ``LDM`` are the sequential words. All others are control words.

Micro-op slot
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 15:0
     - ``uop``
     - Template ``uop``
   * - 23:16
     - ``dst``
     - Template or packet ``dst``, by ``sub_dst``
   * - 31:24
     - ``src1``
     - Template or packet ``src1``, by ``sub_src1``
   * - 39:32
     - ``src2``
     - Template or packet ``src2``, by ``sub_src2``
   * - 71:40
     - ``imm``
     - By ``imm_sel``
   * - 83:72
     - ``tag``
     - Packet ``tag``
   * - 84
     - ``error``
     - The micro-op's line had a parity error
   * - 85
     - ``first``
     - First micro-op delivered for this macro-op
   * - 86
     - ``last``
     - Last micro-op of the flow (offset 3 of a line whose word is ``END`` or reserved)
   * - 95:87
     - ``uaddr``
     - Bits 8:0 of the micro-op's micro-address

A slot whose valid bit is 0 carries no meaning, and its bits are free.

Sequencing
----------

Entry
~~~~~

Each accepted macro-op gets an entry micro-address in the cycle after its acceptance. The
overrides are searched first: override *i* matches when its enable bit is 1 and its key equals
the packet's ``key``, and the lowest matching index wins. Its address may lie in either space.
Otherwise the entry PLA (``useq_pla_pkg``, generated by ``scripts/gen_pla.py``) gives the
address. It has 256 terms, searched in index order. Term *t*, for *t* from 0 to 63, matches key
0xC00 + (37\ *t* mod 1024) exactly and enters at store line (29\ *t* + 1024) mod 2048, offset
*t* mod 4. Term 64 + *g*, for *g* from 0 to 191, matches keys 16\ *g* to 16\ *g* + 15 and enters
at store line (7\ *g* + 16) mod 1024, offset *g* mod 4. A key that matches no term enters at
micro-address 0.

Fetch windows
~~~~~~~~~~~~~

Each fetch names a micro-address *X* (space, line *L*, offset *o*) and delivers a window of up
to four micro-ops from *X* onward: micro-ops *o* to 3 of line *L*, followed by micro-ops 0 to
*o* − 1 of line *L* + 1. Only the sequencing word of line *L* acts. The window is cut after
micro-op 3 of line *L*, so that it delivers only 4 − *o* micro-ops, when either

* line *L*'s word is a control word, or
* the second line is patched (see Patches) while the first is not.

Line *L* + 1's word acts when that line is itself the first line of a later window. A flow
therefore delivers every micro-op of every line that it passes through, from the entry or
target offset onward, and no micro-op beyond a control word's line.

After a window, the next fetch address is given by line *L*'s word. For a sequential word it is
*X* + 4 (line *L* + 1 at offset *o*) when the window was not cut, and the patch target at
offset 0 when it was cut by a patched second line. *X* is the address fetched, after the patch
check. The next fetch address is then itself checked against the patch match registers.

Patches
~~~~~~~

Patch slot *i* (``PATCH_SLOTS`` of them) matches a store-space micro-address when its enable
bit is 1 and its ``line`` equals the address's line; the lowest matching index wins.
Patch-space addresses are never matched. Every fetch address in store space, whether entry,
sequential, target or return, is checked before it is fetched:

* its own line *L* matches slot *i*: the fetch goes to patch line ``target`` of slot *i*, at
  the same offset;
* otherwise, if its offset is not 0 and line *L* + 1 matches slot *j*: the fetch stays at *X*,
  its window is cut after line *L*, and, if line *L*'s word is sequential, the next fetch is
  patch line ``target`` of slot *j* at offset 0.

A patched store line therefore never supplies a micro-op, and patch code returns to the store
by an explicit jump.

Return stack and loop counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The return stack has four entries, a top pointer and a depth of 0 to 4. ``CALL`` advances the
pointer and writes the return address at the new top, wrapping over the oldest entry. When the
depth was already 4 it stays 4 and the sticky bit ``RS_OVF`` is set. ``RET`` reads the entry at
the pointer and moves the pointer back. When the depth was 0 it reads whatever that entry holds
and sets ``RS_UNF``. A cold reset clears the entries, pointer and depth. A flush sets the
depth to 0 (see Flush).

There are four 16-bit loop counters, cleared by a cold reset. A flush leaves them undefined
(see Flush).

Conditions
~~~~~~~~~~

``be_cond`` is registered every cycle. A word acts in the N stage of its window (three cycles
after the fetch address was registered), and ``BR`` and ``BRN`` use the flags registered at the
start of that cycle, that is, ``be_cond`` as sampled at the rising edge that begins the N
cycle. With the port cycle of the window's slots at *p*, that is ``be_cond`` as driven in cycle
*p* − 2.

Flows and the decode queue
~~~~~~~~~~~~~~~~~~~~~~~~~~

Accepted macro-ops wait in an eight-entry queue and run in order of acceptance. A flow ends
with its ``END`` line (or a reserved word). The next queued macro-op's flow then starts at its
entry address, at the cost of a redirect. When the queue is empty the sequencer is idle until a
macro-op arrives.

``dec_ready`` is low while ``RUN`` is 0, while ``core_rst_n`` is active, and when the queue
cannot take another macro-op. Beyond that, the testbench must not assume when it is high, except
that it is high in an idle sequencer with ``RUN`` at 1. An offer that has not been taken may be
withdrawn or changed.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Cycles
   * - Macro-op accepted in cycle *a* into an idle sequencer with credits
     - first slot on the port in *a* + 6
   * - Macro-op accepted in cycle *a* behind a flow whose last window is in cycle *p*
     - first slot in the later of *a* + 6 and *p* + 3 (with credits)
   * - Window of a sequential word in cycle *p*, not cut
     - next window in *p* + 1
   * - Window of a redirecting word (control word, cut window or flow end) in cycle *p*
     - next window in *p* + 3
   * - Straight-line flow, credits returned one cycle after receipt
     - four micro-ops a cycle

A control word other than ``END`` and the reserved codes whose next address, before the patch
check, equals *X* + 4 costs no redirect, even when the window is also cut by a patched second
line. A ``BR`` not taken on a window that started at offset 0 is an example. A flow end always
costs a redirect, even when the next entry address happens to equal *X* + 4. The sequencer may
leave a cycle without a window only for a redirect, a flow end with an empty queue, credits or a
flush.

Credits
-------

The credit counter starts at 32 (``ALLOC_CREDITS``) after a cold reset. A fetch reserves four
credits and is issued only when four are free. Every slot shown with its valid bit uses one
credit. Credits reserved by a window that delivers fewer than four micro-ops, or by fetches
that are discarded, return to the counter. Allocation returns one credit on ``alloc_credit``
for every slot that it received, whether it keeps or discards the micro-op, and it must do so
across its own warm reset: a slot received before a warm reset is still returned. With
credits returned one cycle after receipt the round trip is seven cycles, so 28 credits keep
four micro-ops a cycle. Allocation must provide 32 entries, which allows two cycles of its own
turnaround. The sequencer never has more than 32 slots outstanding. While ``core_rst_n`` is
active ``alloc_credit`` is ignored, because allocation is reset too.

Flush
-----

When ``be_flush`` is high in cycle *f*, every macro-op accepted up to and including cycle *f*
is discarded, with all of its micro-ops that have not been shown on the port by cycle *f*. The
valid bits of the output registers load 0 at the end of cycle *f*, so ``alloc_valid`` is 0 in
cycle *f* + 1. Slots shown in cycle *f* count as delivered. Macro-ops accepted from cycle
*f* + 1 on run as into an idle sequencer (first slot in *a* + 6). The return stack's depth
becomes 0, and the credits reserved by discarded work return to the counter. ``alloc_credit`` in
cycle *f* counts as usual. A flush leaves ``RUN``, ``LOCK``, the stores, the match and override
registers and the error log alone.

A sequencing word that is decoded in cycle *f* itself still acts on the loop counters and the
return stack, although its slots are discarded. After a flush the loop counters, the return
stack's pointer and its entries are therefore undefined, and a flow must load a counter before
its first ``LOOP`` and must not return without a call.

A warm reset of the core reaches the sequencer as ``be_flush``.

Register map
------------

AXI4-Lite addresses are byte addresses with bits 1:0 ignored. All accesses are 32 bits, and a
write whose ``wstrb`` is not 0xF gets SLVERR and changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Address
     - Name
     - Contents
   * - 0x00000 to 0x0FFFF
     - store
     - Line ``addr[15:5]``, word ``addr[4:2]``. Word *w* holds line bits ``32w+31:32w``
   * - 0x10000 to 0x10FFF
     - patch RAM
     - Line ``addr[11:5]``, word ``addr[4:2]``
   * - 0x11000 + 8\ *i*
     - ``MATCH_LINE``\ *i*
     - [10:0] store line, [31] enable; other bits read 0
   * - 0x11004 + 8\ *i*
     - ``MATCH_TARGET``\ *i*
     - [6:0] patch line; other bits read 0
   * - 0x11200 + 8\ *i*
     - ``OVR_KEY``\ *i*
     - [11:0] key, [31] enable; *i* from 0 to 31
   * - 0x11204 + 8\ *i*
     - ``OVR_ADDR``\ *i*
     - [13:0] entry micro-address
   * - 0x11300
     - ``CTRL``
     - [0] ``RUN``, read and write. [1] ``LOCK``: writing 1 sets it, writing 0 does nothing
   * - 0x11304
     - ``STATUS``
     - [0] ``RUN``, [1] ``LOCK``, [2] ``IDLE`` (queue, input register and pipeline empty),
       [8] ``RS_OVF``, [9] ``RS_UNF``, [10] ``PERR``. Bits 10:8 are sticky and are cleared by
       writing 1. ``PERR`` is set whenever a parity error is logged. Bits 2:0 are read-only. A
       sticky bit that is set in the cycle in which a write clears it stays set. ``IDLE`` rises
       three cycles after the last slot of the work is shown, sooner when credits held back the
       fetches behind that slot, and at most five cycles after a flush that no macro-op follows
   * - 0x11308
     - ``PERR_COUNT``
     - [15:0] parity errors logged, saturating at 0xFFFF. A write clears it
   * - 0x1130C
     - ``PERR_ADDR``
     - [11:0] line of the last error logged: the store line, or 0x800 plus the patch line.
       Writes are ignored
   * - 0x11310
     - ``CONFIG``
     - [7:0] ``PATCH_SLOTS``, [15:8] ``ALLOC_CREDITS`` (32); writes are ignored

A cold reset clears the enable bits of the match and override registers. Their line, target,
key and address fields keep their values through a cold reset and are undefined after power-up
until written. Match slots at or beyond ``PATCH_SLOTS`` and every other address get SLVERR. Reads
that get SLVERR return 0. Bits that a table gives no meaning read 0 and ignore writes.

Access policy
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Accepted (OKAY) only when
   * - Store read
     - ``RUN`` is 0 and ``IDLE`` is 1
   * - Store write
     - ``RUN`` is 0, ``IDLE`` is 1 and ``LOCK`` is 0
   * - Patch RAM read or write
     - ``RUN`` is 0 and ``IDLE`` is 1
   * - Match or override write
     - ``RUN`` is 0 and ``IDLE`` is 1
   * - Match or override read, ``CTRL``, ``STATUS``, ``PERR_COUNT``, ``PERR_ADDR``, ``CONFIG``
     - always

A refused access gets SLVERR and changes nothing. ``LOCK`` is cleared only by ``core_rst_n``,
so the signed store stays read-only after its cold-reset load, while the patch RAM stays
writable.

Loading
~~~~~~~

Store and patch writes go through one 256-bit staging line: each accepted write puts its word
into the staging line at ``addr[4:2]``, and the write of word 7 also writes the whole staging
line into the addressed line. Software must write words 0 to 7 of a line in order. Reads return
the word from the addressed line of the memory, not from the staging line. The staging line is
not reset.

Ordering
~~~~~~~~

The slave holds one write address, one write data and one read address, and passes one request
at a time to the core domain. A write needs both its address and data. Responses on each of B
and R come in the order of their requests. When a complete write and a read are both waiting,
the order in which they are performed is free, so a testbench must not issue a read and a write
to the same register at the same time and expect either order. A request is answered within 10
``axi_clk`` cycles after it is taken, once the master has taken every earlier response.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AXI store or patch access while the sequencer runs
     - SLVERR. The SRAM ports and the staging line are used by AXI only while ``RUN`` is 0 and
       ``IDLE`` is 1, so fetch and load never meet
   * - ``RUN`` written to 0 while flows are queued or running
     - ``dec_ready`` falls one cycle before the write's response is shown. Accepted macro-ops
       complete normally, and ``IDLE`` rises when the last slot has been shown
   * - ``RUN`` written to 1
     - ``dec_ready`` rises one cycle before the write's response is shown, later if the queue
       is full
   * - ``LOCK`` set
     - Later store writes get SLVERR, until ``core_rst_n``
   * - AXI transfer when ``core_rst_n`` asserts
     - A write that the core domain carried out by C1 completes normally, a read taken before
       C1 gets OKAY by A or SLVERR, and any other transfer taken by A gets SLVERR and changes
       nothing (see Resets)
   * - Flush in the cycle in which a macro-op is accepted
     - The macro-op is discarded
   * - Flush and ``alloc_credit`` in one cycle
     - The credits count
   * - Flush in the cycle after a slot was shown
     - The slot counts as delivered
   * - Read and write waiting together
     - Order free (see Ordering)
   * - Write to ``PERR_COUNT`` while windows with parity errors are delivered
     - The write clears the count, and the errors of windows shown in the core cycle in which
       the write takes effect are counted after the clear. Software cannot pick that cycle, so
       a testbench can only expect a count no greater than the errors delivered since the
       write's request was taken

Resets
------

Each reset has its own synchronizer, and the logic behind it is reset synchronously. The core
domain sees the AXI reset through a two-stage synchronizer of its own clock, which synchronizes
assertion and release alike. A core reset reaches the AXI domain as a register of the core
domain, which closes the AXI port before the core logic takes the reset.

In the table below C1 is the first ``core_clk`` edge after ``core_rst_n`` asserts, A is the first
``axi_clk`` edge after C1, and R1 to R5 are the first to fifth ``core_clk`` edges after it is
released. An assertion or release just before an edge may count from the next edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - When
     - ``core_rst_n`` (cold reset of the core)
   * - As soon as it asserts
     - ``dec_ready`` falls
   * - A
     - The AXI ready outputs fall. A transfer can still be taken at A
   * - Second ``core_clk`` edge after A (C4 or C5)
     - The core logic takes the reset. The queue, the pipeline, the output valid bits, the return
       stack, the loop counters, the match and override enables, ``RUN``, ``LOCK``, the sticky
       bits and the error log are cleared, and the credit counter returns to 32
   * - Every edge from there to R4
     - The core logic stays in reset. ``alloc_credit`` and ``be_flush`` have no effect
   * - R5
     - The core logic runs again
   * - First ``axi_clk`` edge after R4
     - The AXI ready outputs rise, unless the AXI domain is in reset itself

Until the core logic takes the reset the sequencer runs on. The slots that it shows in those
cycles are undefined, and allocation, which ``core_rst_n`` resets too, must discard them. A
flush in those cycles acts as usual. The stores keep their contents. A write that the core
domain carried out at C1 or before completes normally. A read taken before C1 gets OKAY by A,
with its value from before the reset, or SLVERR. Every other transfer taken by A and not yet
answered completes with SLVERR and changes nothing. So does a write of which only the address or
only the data was taken by A, even when its other half is taken after the reset ends.
A response already shown on B or R is held until it is taken, as AXI requires. Because ``RUN``
is 0 after the reset, no macro-op is accepted until software sets it.

``axi_rst_n`` (AXI domain alone)
   The ready and valid outputs, which are registers, fall at the first ``axi_clk`` edge after
   it asserts, and the channel registers are cleared at that edge, so no transfer is taken
   then. The master shares this reset. A request that the core domain has not yet taken is
   cancelled and changes nothing. A request already taken completes in the core, and its
   response is dropped. The sequencer keeps running. The ready outputs rise again once both
   domains are out of reset.

Each reset must be held for at least eight ``core_clk`` cycles, with both clocks running. An
access offered in the first cycle after either reset ends then waits for the ready outputs and
completes normally. In ``scan_mode`` the synchronizers are bypassed, and the core logic takes
``core_rst_n`` directly.
