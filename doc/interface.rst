Interface
=========

This note gives every port of ``mau`` and ``mau_slice``, the register map
and the outcome of every case in which two requests meet on one resource.
The testbench is written from it. Cycle numbers use the edge count of the
pipeline in the specification: edge 0 is the ``clk`` edge that accepts a
header.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, 709 ps (4 ns in scan shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``cfg_phase``
     - in
     - 1
     - ``clk``
     - 1 in the ``clk`` cycle before each rising edge of the fabric's config clock
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Config reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - Header offered
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - Stage accepts a header at the next edge; driven by a register
   * - ``in_header``
     - in
     - 2048
     - ``clk``
     - Container c in bits ``32c+31:32c``
   * - ``in_tenant``
     - in
     - 6
     - ``clk``
     - Tenant ID
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - Header offered to the next stage
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - Next stage accepts
   * - ``out_header``
     - out
     - 2048
     - ``clk``
     - Result header
   * - ``out_tenant``
     - out
     - 6
     - ``clk``
     - Tenant ID, unchanged
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in/out/in
     - 
     - ``cfg_clk``
     - Write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in/out/in/in
     - 
     - ``cfg_clk``
     - Write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out/in/out
     - 
     - ``cfg_clk``
     - Write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in/out/in
     - 
     - ``cfg_clk``
     - Read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out/in/out/out
     - 
     - ``cfg_clk``
     - Read data
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - Holds the config clock gate open and bypasses every internal reset
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - Scan chain outputs

The AXI ports have no ``awprot`` or ``arprot``. ``cfg_clk`` is not a port:
it is ``clk`` with every other pulse removed by a clock gate inside the
block, and it rises on the ``clk`` edge after one at which ``cfg_phase``
was sampled 0. The pipe toggles
``cfg_phase`` at every ``clk`` edge, 1 in the cycle before each rising edge
of the fabric's config clock, so ``cfg_clk`` rises on the same ``clk`` edge
as the fabric's config clock. The AXI port budgets are then
valid against the fabric's clock as well as against ``cfg_clk``.

Header interface
----------------

A header is transferred at a ``clk`` edge where ``in_valid`` and
``in_ready`` are both 1. ``in_valid``, ``in_header`` and ``in_tenant`` may
change in any cycle, and only a transfer takes a header. ``in_ready`` is a
register output, so it never depends on ``in_valid`` in the same cycle.
When nothing collides and the next stage never stalls, ``in_ready`` stays 1
and the stage takes one header a cycle. ``in_ready`` is 0 for one cycle for
each command that issues a write slot (targets 0 to 5), while either the
dispatch queue or the header buffers lack a credit, and while the core is
in reset.

Headers leave in the order in which they arrived. A header is offered at
``out_valid`` after edge 13 and is transferred at the first edge with
``out_ready`` 1, so the latency is 14 cycles when ``out_ready`` is 1.
``out_valid`` stays 1 and ``out_header`` and ``out_tenant`` stay stable
until the transfer. ``out_ready`` may toggle in any cycle, with or without
``out_valid``.

Lookup and rewrite
------------------

For each table t (0 and 1) of a header with tenant T:

1. The key is ``{c0, c1, c2}`` with ``c0`` in key bits 95:64, where
   ``c0`` to ``c2`` are the containers that key select gives for table t.
2. The hash is CRC-32 with polynomial ``0x04C11DB7``, started at the
   table's seed, with no reflection and no final inversion. Key bit 95 is
   shifted in first: for each bit b from 95 down to 0,
   ``f = crc[31] ^ key[b]; crc = (crc << 1) ^ (f ? 0x04C11DB7 : 0)``.
3. Context row T of table t gives ``row_base``, ``row_mask``,
   ``row_limit``, ``action_base``, ``action_limit`` and ``enable``. When
   ``enable`` is 0 the table is a plain miss and sends no probe.
4. ``offset = crc[10:0] & row_mask`` and ``row = row_base + offset`` in
   12 bits. When ``offset > row_limit`` or ``row[11]`` is 1 the table is a
   forced miss: no probe is sent and the row forced-miss counter of table t
   counts one.
5. The probe reads global row ``row``. Each of the four ways holds one
   entry for that row. A way hits when its entry is valid and its key,
   tenant and table equal the probe's. The lowest way that hits gives
   ``action_index``. No hit is a plain miss.
6. ``offset = action_index`` and ``address = action_base + action_index``
   in 12 bits. When ``action_index > action_limit`` or ``address[11]`` is
   1 the table is a forced miss and the action forced-miss counter of
   table t counts one. Otherwise action word ``address`` is fetched.
7. A table that missed contributes no instructions.

The header leaves with every container that no valid instruction wrote
unchanged. For each writable container, the instruction that writes it is
chosen by priority: table 1 before table 0, and within a word slot 3
before slot 0. An instruction counts when its valid bit is 1, its table
hit, and its destination is a writable container. Every operand is read
from the header as it entered the stage, so instructions never see each
other's results.

Entry format (128 bits)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 95:0
     - key
   * - 101:96
     - tenant
   * - 102
     - table
   * - 103
     - valid
   * - 114:104
     - action_index
   * - 127:115
     - zero

Context row (64 bits)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - row_base
   * - 21:11
     - row_mask
   * - 32:22
     - row_limit
   * - 43:33
     - action_base
   * - 54:44
     - action_limit
   * - 55
     - enable
   * - 63:56
     - zero

Instruction (64 bits, four to an action word, slot i in bits ``64i+63:64i``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - valid
   * - 62:57
     - destination container (global number)
   * - 56:53
     - opcode
   * - 52:49
     - source A, a local container (0 to 15) of the destination's slice
   * - 48
     - B select: 1 takes the immediate, 0 the source B container
   * - 47:44
     - source B, a local container of the destination's slice
   * - 43:32
     - zero
   * - 31:0
     - immediate

A container is writable when its local number (destination bits 3:0) is
below ``WRITABLE``, which is 14 (see the specification, section on the sizing parameter).

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Result
   * - 0
     - set
     - B
   * - 1
     - copy
     - A
   * - 2
     - add
     - A + B, modulo 2^32
   * - 3
     - sub
     - A - B, modulo 2^32
   * - 4
     - and
     - A & B
   * - 5
     - or
     - A | B
   * - 6
     - xor
     - A ^ B
   * - 7
     - min
     - unsigned minimum of A and B
   * - 8
     - max
     - unsigned maximum of A and B
   * - 9
     - shl
     - A << B[4:0]
   * - 10
     - shr
     - A >> B[4:0], logical
   * - 11 to 15
     - reserved
     - the destination's old value; the instruction still takes priority

Configuration registers
-----------------------

The AXI4-Lite slave runs on ``cfg_clk``. It raises ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` only after it has seen the matching
valid at a config edge, never ahead of it. A write is taken only when no
write response waits for ``s_axi_bready``. Addresses are byte addresses of
32-bit words; bits 1:0 are ignored. ``s_axi_wstrb`` selects the bytes that
a write changes in a read-write register. A read of an address that the
table does not list returns 0 with OKAY; a write to one is ignored with
OKAY. A write to a read-only register is ignored with OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4D415531
     - Block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - 
     - bit 0 busy, bit 1 core in reset, bit 2 the last command ended in SLVERR (0 after a config reset), bits 31:3 read 0
   * - 0x010
     - ``COMMAND``
     - RW
     - 0
     - A write starts a command (below), which is the register's value after the strobes apply. A read returns the last one.
   * - 0x020 to 0x03C
     - ``STAGE0`` to ``STAGE7``
     - RW
     - 0
     - Staging words, ``STAGEn`` at 0x020 + 4n; bits ``32n+31:32n`` of the data
   * - 0x040
     - ``HEADERS``
     - RO
     - 0
     - Headers accepted
   * - 0x044
     - ``COLLISIONS``
     - RO
     - 0
     - Cycles lost to probe and bank collisions
   * - 0x048
     - ``ROW_MISS0``
     - RO
     - 0
     - Row forced misses of table 0
   * - 0x04C
     - ``ROW_MISS1``
     - RO
     - 0
     - Row forced misses of table 1
   * - 0x050
     - ``ACTION_MISS0``
     - RO
     - 0
     - Action forced misses of table 0
   * - 0x054
     - ``ACTION_MISS1``
     - RO
     - 0
     - Action forced misses of table 1

The counters are 32 bits and wrap. A core reset clears them, and a config
reset does not. A counter counts a header at edge 1, a row forced miss or a
probe collision at edge 4, and a bank collision or an action forced miss at
edge 9, the last three later by the cycles for which collisions or stalls
held the header back, and a read returns the counts as they stood before the
config edge that takes the read. ``STATUS`` bit 1 reads 1 while the core
side is in reset. A slot dropped without a response leaves bit 2 unchanged.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``COMMAND`` bits
     - Field
   * - 10:0
     - index: tenant (context), global row (entry) or action address
   * - 13:12
     - way (entry)
   * - 18:16
     - target
   * - 11, 15:14, 31:19
     - unused, kept with no effect

.. list-table::
   :header-rows: 1

   * - Target
     - Writes
     - Data
   * - 0
     - key select
     - ``STAGE0`` table 0 and ``STAGE1`` table 1, each with containers c0 in bits 5:0, c1 in 13:8 and c2 in 21:16. Other bits are ignored.
   * - 1
     - hash seeds
     - ``STAGE0`` table 0, ``STAGE1`` table 1
   * - 2
     - context row of table 0 at tenant ``index[5:0]``
     - ``STAGE1:STAGE0``
   * - 3
     - context row of table 1 at tenant ``index[5:0]``
     - ``STAGE1:STAGE0``
   * - 4
     - entry of way ``way`` at global row ``index``
     - ``STAGE3:STAGE0``
   * - 5
     - action word at address ``index``
     - ``STAGE7:STAGE0``
   * - 6, 7
     - nothing
     - the command ends at once with SLVERR

A write to ``COMMAND`` is taken when no command is busy. While one is busy,
the write waits with ``s_axi_awready`` and ``s_axi_wready`` low. From a
``COMMAND`` write until its response, every AXI write waits in the same
way, so the staging words cannot change under a command that waits for a
header's place, and the responses come in order. At issue, the staging
words are copied to the core side, so the next command's staging writes
are taken as soon as the response has been given. The command becomes a write slot: ``in_ready``
is 0 for one cycle and the slot takes that header's place in the pipeline.
The slot writes key select, seeds and context at edge 1, an entry when it
reaches its slice's probe register, and an action word when it reaches
the action banks. The write response comes when that memory write is done:
OKAY, or SLVERR if a core reset dropped the slot. ``STATUS`` bit 0 is 1
from the ``COMMAND`` write until the slot is done or dropped.

A core reset meets a command in one of three ways. A command that still
waits for issue when the config side sees the core in reset is dropped,
never issued, and answered SLVERR. A slot that was issued but has not
written is dropped and answered SLVERR. A slot whose write was done before
the reset's first edge is answered OKAY, because the core keeps the
slot's error flag through the reset and sets it only for a slot that the
reset drops.

Key select and the hash seeds are configuration, like the memories: no
reset changes them. They and every memory must be written after power-up
before the first header.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A slot and a header on one key select, seed, context row, entry or action word
     - Headers accepted before the slot see the old contents and headers accepted after it see the new, whatever collisions delay either.
   * - Two probes of one header to one slice
     - They go out in two cycles, table 0 first. ``COLLISIONS`` counts one.
   * - Two fetches of one header to one bank
     - They go out in two cycles, table 0 first. ``COLLISIONS`` counts one.
   * - AXI read and write in one cycle
     - The channels are independent. A read taken at the same edge as a write to the same register returns the old value.
   * - ``COMMAND`` write while a command is busy
     - Waits, as above, and is then taken.
   * - Any AXI write while a command waits for issue or for its response
     - Waits with ``s_axi_awready`` and ``s_axi_wready`` low until the command's response, and is then taken.
   * - Core reset while a command waits for issue
     - The command is dropped, never issued, and answered SLVERR.
   * - ``COMMAND`` write while the core is in reset
     - Is answered SLVERR at once and issues nothing.
   * - Any AXI request while the config side is in reset
     - Not accepted: ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are 0, and ``s_axi_bvalid`` and ``s_axi_rvalid`` are 0.
   * - Config reset while a slot is issued
     - The slot completes, but no response is given for it. A new command waits until it is done. Other writes are taken at once.
   * - Core reset while a slot is issued
     - The slot is dropped and its command is answered SLVERR. A slot whose write falls on the first edge of the core reset, or on any edge of it, writes nothing and is answered SLVERR, whatever it writes (key select, seeds, context, entry or action word).

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n``
     - 8 ``clk`` cycles
     - every header in flight, the queues and buffers, credits, counters, an issued slot (answered SLVERR)
     - key select, seeds, contexts, entries, action words, the staging words and ``COMMAND`` (while it lasts, ``STATUS`` bit 1 is 1 and a ``COMMAND`` write is answered SLVERR)
   * - ``cfg_rst_n``
     - 8 ``clk`` cycles (4 ``cfg_clk`` cycles)
     - the AXI side, staging words, ``COMMAND``, a command not yet issued
     - the core side and an issued slot, which completes

Each reset pin goes to its own two-register synchronizer, ``rst_n`` on
``clk`` and ``cfg_rst_n`` on ``cfg_clk``. The core side
leaves reset three ``clk`` edges after ``rst_n`` rises, all five parts on
the same edge. While the core is in reset ``in_ready`` and ``out_valid``
are 0. ``in_ready`` is set at the first edge after the core leaves reset,
so the first header is taken at the fifth ``clk`` edge after ``rst_n``
rises, or one edge later when the rise falls close to an edge.
In test mode both pins drive their domains' resets directly: the core is
in reset from the first ``clk`` edge with ``rst_n`` low and leaves it at the
first edge with ``rst_n`` high. ``test_mode`` is changed only while both
resets are held.

Slice ports
-----------

All four slices are the same partition. Slice k receives containers 16k
to 16k+15 and global rows 512k to 512k+511. Every slice port is timed on
``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - Core clock tap
   * - ``rst_n``
     - in
     - 1
     - 
     - Synchronous reset from the top's reset register
   * - ``hdr_in_data``
     - in
     - 512
     - 0
     - The slice's 16 containers of ``in_header``
   * - ``hdr_in_enable``
     - in
     - 1
     - 0
     - Copy of ``in_ready``; the west register captures ``hdr_in_data`` at each edge where it is 1
   * - ``hdr_in_write``
     - in
     - 1
     - 1
     - 1 in the cycle after a header was accepted; the west register is written to the header buffer
   * - ``key_sel``
     - in
     - 24
     - 1
     - New key select of a slot, the local container of each key container, 4 bits each: table 0 c0, c1, c2, then table 1 c0, c1, c2
   * - ``key_write``
     - in
     - 1
     - 1
     - The slice's key select register takes ``key_sel`` at edges where this is 1 (a key select slot at its edge 1)
   * - ``key_cand``
     - out
     - 192
     - 1
     - The west register's containers that the key select register names, 32 bits each in the same order
   * - ``probe_valid``
     - in
     - 1
     - 4
     - A probe or entry write
   * - ``probe_write``
     - in
     - 1
     - 4
     - 1 for an entry write
   * - ``probe_way``
     - in
     - 2
     - 4
     - Way of an entry write
   * - ``probe_row``
     - in
     - 9
     - 4
     - Local row; bit 8 picks the macro of the way, bits 7:0 its address
   * - ``probe_key``
     - in
     - 96
     - 4
     - Key of a lookup, or of the entry
   * - ``probe_tenant``
     - in
     - 6
     - 4
     - Tenant
   * - ``probe_table``
     - in
     - 1
     - 4
     - Table
   * - ``probe_entry_valid``
     - in
     - 1
     - 4
     - Valid bit of the entry
   * - ``probe_entry_index``
     - in
     - 11
     - 4
     - Action index of the entry
   * - ``hit_match``
     - out
     - 4
     - 6
     - Way w matched the lookup that the top launched at edge 3 (registered at edge 6); 0 for no lookup
   * - ``hit_index``
     - out
     - 44
     - 6
     - Action index of way w in bits ``11w+10:11w``
   * - ``act_valid``
     - in
     - 1
     - 10
     - Action words for the header at the head of the header buffer
   * - ``act_hit``
     - in
     - 2
     - 10
     - Table t hit; a 0 makes word t contribute nothing
   * - ``act_word0``
     - in
     - 256
     - 10
     - Action word of table 0
   * - ``act_word1``
     - in
     - 256
     - 10
     - Action word of table 1
   * - ``act_slice``
     - in
     - 2
     - 
     - Number k of this slice, tied by the top; an instruction writes here when destination bits 5:4 equal it
   * - ``hdr_out_data``
     - out
     - 512
     - 13
     - The slice's containers of the result at the head of its output FIFO (the entry at the read pointer), from registers through the read mux
   * - ``out_free``
     - in
     - 1
     - 
     - The slice's copy of the output stage's free flop; at an edge where it is 1 and the FIFO is not empty the FIFO pops
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 4
     - 
     - Chain inputs
   * - ``scan_out``
     - out
     - 4
     - 
     - Chain outputs

Each slice keeps its own copy of the low four bits of the key select, and
the top keeps bits 5:4 for its 4:1 choice. Both copies are written at the
same edge, so ``key_cand`` leaves a slice register through the 16:1
multiplexers only, and the key select path never spans both levels in one
cycle. The copies have no reset.

A probe launched by the top at edge 3 is registered by the slice at edge
4; the macro of the row's way takes its address at edge 5; the per-way
match and index are registered at edge 6 and the top takes them at edge 7.
The slice's match pipeline never stalls, so the top pairs each result with
its probe by this fixed delay. An entry write is registered at edge 4 and
written into the macro at edge 5, so a lookup of the same row in any later
cycle sees it.

``act_valid`` is 1 exactly once for each header, in header order. The
slice then reads the header buffer's head, computes the result at edges 11
and 12, and writes it to its output FIFO at edge 12.

Output buffer
~~~~~~~~~~~~~

The output buffer is an 8-entry FIFO of results in each slice (512 bits)
and in the top (the tenant), and an output stage in the top. All five FIFOs
hold the same state. The output stage has two head registers H0 and H1 of
2,054 bits (``out_header`` and ``out_tenant``) with valid bits V0 and V1,
a select flop ``sel``, and a free flop F, which is always the inverse of
``V0 & V1``. A core reset clears V0, V1 and ``sel`` and sets F. The head
registers have no reset, and ``out_header`` and ``out_tenant`` have no
meaning while ``out_valid`` is 0. In every cycle:

* ``out_valid = V[sel]``, and ``out_header`` and ``out_tenant`` are
  ``H[sel]``.
* At an edge where ``out_ready`` and ``V[sel]`` are 1, ``V[sel]`` is
  cleared and ``sel`` is inverted. Only this step sees ``out_ready``.
* The load target is ``~sel`` when ``V[sel]`` is 1, else ``sel``. At an
  edge where F is 1 and the FIFOs are not empty, the target is loaded from
  the FIFOs' heads, its valid bit is set, and every FIFO pops. F is 1
  exactly when the target's valid bit is 0.
* The result of edge 12 is always written to the FIFOs, so a header is
  loaded into a head at edge 13 at the earliest.

A slice sees F at its ``out_free`` pin and pops when it is 1 and the
slice's FIFO is not empty. The FIFO's eight entries are the credits of the
fetch stage: one is taken when a header's fetch is issued and returned when
the header leaves the FIFO.

Slice pins
----------

The table below is written by ``make pin-table`` from the slice's LEF view
of the build that it names in the commit, and lists every signal pin by port:
its direction, the number of pins, its edge, its layer and the range along
that edge, counted from the south-west corner of the slice in its own
orientation (R0). Slices 0 and 1 are placed R0 and slices 2 and 3 MX, which
swaps the north and south edges and keeps west and east; the column Edge (MX)
gives the side as placed there. The pins are the same for all four
instances. The supply pins (``VDD`` and ``VSS``) are M5 straps over the whole
height of the slice and are not listed.

.. include:: slice_pins.rst

Port budgets
------------

Budgets count from the mean clock arrival at the registers of the level
(``at_mean_arrival``). The slice budgets are the same for all four
instances; the top keeps the remainder of each crossing for its wiring and
logic.

Hold budgets count from the same mean arrival. An input that a top register
launches keeps its old value for at least 20 ps, the least clock-to-output
of an LVT flop at FF (26 ps) less some margin. An input fed from a top port
(``hdr_in_data``, and ``rst_n``, which comes from the pin in
test mode) keeps it for at least 10 ps, the top's port buffer. Every other
port, and every output, has a hold budget of 0 ps. Without these budgets the
slice padded its action word inputs with delay cells for hold at FF, which
then cost their setup at SS. Flat timing checks the top's side.

.. list-table::
   :header-rows: 1

   * - Top port
     - Input (ps)
     - Output (ps)
   * - ``in_valid``, ``in_tenant``, ``in_header``, ``cfg_phase``
     - 300
     - 
   * - ``out_valid``, ``out_tenant``, ``out_header``
     - 
     - 300
   * - ``in_ready``
     - 
     - 355
   * - ``out_ready``
     - 355
     - 
   * - ``s_axi_*`` (against ``cfg_clk``)
     - 780
     - 780

.. list-table::
   :header-rows: 1

   * - Slice port
     - Crossing
     - Input (ps)
     - Output (ps)
     - Slice share (ps)
   * - ``hdr_in_data``
     - edge 0, top port to west register
     - 480
     - 
     - 209
   * - ``hdr_in_enable``, ``hdr_in_write``, ``rst_n``, ``act_slice``, ``act_valid``
     - top register to clock gates
     - 300
     - 
     - 389
   * - ``key_sel``, ``key_write``
     - slot data register to the slice's key select register
     - 300
     - 
     - 389
   * - ``key_cand``
     - edge 1, west register to the top's key register
     - 
     - 330
     - 359
   * - ``probe_*``
     - edge 4
     - 400
     - 
     - 289
   * - ``hit_*``
     - edge 7
     - 
     - 420
     - 269
   * - ``act_hit``, ``act_word0``, ``act_word1``
     - edge 10
     - 450
     - 
     - 239
   * - ``hdr_out_data``
     - edge 13, FIFO entry to the top's head register
     - 
     - 380
     - 309
   * - ``out_free``
     - top free flop to the FIFO pointers
     - 300
     - 
     - 389

The same budgets hold in both modes of the slice. In scan shift (clock of
4,000 ps, ``scan_en`` held at 1) the setup budgets leave far more than the
functional slack, and the hold budgets of the functional mode stay, since
the same top registers and port buffers launch the slice's inputs there.
The four instances use these budgets unchanged; flat timing with both
levels' extracted parasitics checks each instance's side of every
crossing (``make flat-timing``, section Flat timing of the Verification
plan).

The slice share is the period less the budget and the 20 ps setup
uncertainty. The top's share of each crossing is the budget less its own
wiring and logic.

``act_valid`` enables the clock gates of the header buffer head and of the
action stage. A gate's clock arrives ahead of its registers by the depth of
the tree behind it (about 190 ps in the first routed slice), so
``act_valid`` has the 300 ps budget of the other clock-gate inputs. It
leaves a register of the fetch stage directly, so the top can meet it.
