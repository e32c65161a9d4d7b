Specification
=============

Omdurman-MAU is one exact-match match-action stage of a multi-tenant switch
pipeline. Every header is looked up in two tables that belong to its tenant,
and the action words of the entries that hit rewrite the header's writable
containers. The stage takes one header a cycle on a 1.41 GHz clock in ASAP7
and holds 42 SRAM macros. The ports, formats, register map, resets as seen at
the ports and slice port budgets are given in the Interface note, which is
binding. This document gives the design behind them.

Function and rate
-----------------

A header is a 2,048-bit vector of 64 containers of 32 bits, with a 6-bit
tenant ID. For each of its two tables the stage builds a 96-bit key from three
selected containers, hashes it, and maps the hash into the tenant's share of
the match rows with the tenant's context. The match returns an action index,
which the tenant's context maps to one of 2,048 action words. Each action word
holds four instructions, and an ALU for every writable container applies the
instructions of both tables. The header then leaves, changed or not, with its
tenant.

The switch has four pipes of 12 stages, so the block is placed 48 times on
the die. Each stage must carry line rate for 800 Gb/s of minimum-size packets
in its pipe. A 64-byte frame takes 84 bytes on the wire with its preamble and
gap, which is 672 bits, so a pipe carries 800 Gb/s / 672 b = 1.19 G packets
a second. At 0.85 headers a cycle the stage carries 0.85 x 1.41 GHz = 1.20 G
headers a second, which covers it.

We expect to sustain 8/9 of a header a cycle. Each tenant's two tables are
placed in different slices, so its two probes never meet. The two action
fetches of a header go to random banks of eight, and they collide in one
header in eight. A collision costs one cycle, so eight headers take nine
cycles on average, which is 8/9 = 0.889 headers a cycle (889 headers per
thousand cycles) against the specification's 0.85. Each configuration write
also takes the place of one header, so the rate under configuration traffic
is lower by the share of write slots.

Levels and units
----------------

There are two levels. The top is ``mau``. The partition ``mau_slice`` is
hardened once and placed four times as ``u_slice0`` to ``u_slice3``. Slice k
owns containers 16k to 16k+15 and global rows 512k to 512k+511.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - key select
     - slice, top
     - Each slice keeps its own copy of the key select and picks a candidate
       for each of the six key containers out of its own 16. The top takes
       the candidate of the slice that owns the container.
   * - hash
     - top
     - CRC-32 of each 96-bit key, seeded per table. Bits 10:0 index rows.
   * - tenant context
     - top
     - Two ``fakeregfile_64x64`` (1R1W), one per table, addressed by tenant.
   * - remap
     - top
     - Row from row base and masked hash in 12 bits, with the forced-miss
       check beside the addition.
   * - probe dispatch
     - top
     - Slice from row bits 10:9. One probe per slice per cycle.
   * - match
     - slice
     - Eight ``fakeram_256x128`` as four ways of 512 rows (way w, half h is
       macro 2w+h), with a four-way compare.
   * - action fetch
     - top
     - Action address in 12 bits with its forced-miss check. Eight
       ``fakeram7_256x256``, bank from address bits 2:0 and row from bits
       10:3.
   * - header buffer
     - slice
     - 16-entry FIFO of the slice's 512 header bits, written on entry and
       read at the ALUs.
   * - action ALUs
     - slice
     - One 32-bit ALU for each writable container.
   * - output FIFO
     - slice, top
     - 8-entry FIFO of results at the slice's east edge. The top keeps the
       same FIFO for the tenants.
   * - output stage
     - top
     - Two head registers of header and tenant, the output mux and its
       select copies, at the band's east end beside ``out_ready``.
   * - config
     - top
     - AXI4-Lite slave, staging registers, write slots and counters.

The memories stand behind wrappers, as do the clock gates and the
synchronizers. The kit's Verilog model of ``fakeregfile_64x64`` has
the wrong ports, so simulation uses the project's own model of it.

The sizing parameter
~~~~~~~~~~~~~~~~~~~~

``WRITABLE`` is the number of writable containers per slice, which are local
containers 0 to ``WRITABLE``-1. It is planned at 12 and may be set from 6 to
14 once trial synthesis gives the area. It sets the number of ALUs in each
slice and nothing else, so the throughput does not depend on it. The slice
estimate of 70,000 cells is for 12.

Trial synthesis gave far fewer cells than the estimate, and each writable
container costs about 1,060 cells:

.. list-table::
   :header-rows: 1

   * - ``WRITABLE``
     - Slice cells
     - Registers
   * - 6
     - 39,879
     - 16,067
   * - 12
     - 46,223
     - 16,523
   * - 14
     - 48,353
     - 16,675

Reaching 70,000 cells would take about 34 writable containers, beyond the
range and beyond the slice's 16 containers, so ``WRITABLE`` is set to 14,
the value nearest the estimate. The top synthesizes to about 15,500 cells
against the estimated 38,000. No logic is added to reach either estimate.

Formats
-------

The entry, context row, action word, instruction and opcode formats, the
hash definition and the lookup rules are given in the Interface note, section
Lookup and rewrite. Two design points lie behind them:

* Limits are stored as the largest offset from the base that the tenant
  owns. The limit check then runs beside the base addition rather than after
  it, which keeps it off the critical path at edges 3 and 8.
* Row and action sums are formed in 12 bits and a carry out of bit 10 forces
  a miss. An 11-bit sum would wrap into another tenant's rows or words.

Every instruction reads the containers as the header entered the stage, so
instructions never see each other's results and the ALUs need no forwarding.

Pipeline
--------

Edge n is the ``clk`` edge at which a register captures the header that was
accepted at edge 0. The latency counts the edges from the one that accepts a
header to the one at which the next stage takes it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Top
     - Slice
   * - 0
     - ``in_valid`` and ``in_tenant`` captured
     - header bits captured at the west edge
   * - 1
     - key registers (4:1 of slice candidates), context read address
     - header written to the header buffer
   * - 2
     - hash registers, context data registered
     -
   * - 3
     - remap and dispatch into the probe registers or the dispatch queue
     -
   * - 4
     -
     - probe registers (crossing)
   * - 5
     -
     - match macros capture the address
   * - 6
     -
     - per-way match and index registered
   * - 7
     - way priority, hit registers (crossing)
     -
   * - 8
     - action remap and bank check, action macros capture the address
     -
   * - 9
     - bank select, action data registers
     -
   * - 10
     -
     - action registers (crossing), header buffer head
   * - 11
     -
     - instruction choice and operand select
   * - 12
     -
     - operation and result select into the output FIFO
   * - 13
     - head registers of the output stage, loaded from the slices' FIFOs
     -

``out_valid`` rises after edge 13 and the next stage can take the header at
edge 14, so the latency is 14 cycles, the specification's bound.

Three stages are the tightest, and we check them first at placement:

* remap and dispatch at edge 3,
* the match compare at edge 6, where the macro output arrives at about
  240 ps (an estimate from the typical-only macro model) and a 104-bit
  equality follows (96 key bits, tenant, table and valid),
* the action remap at edge 8, which drives the bank address pins directly.

The spare cycle of the first plan went to the output stage (section Output
handshake), so no other stage may be added.

The ALU takes two stages (edges 11 and 12). Operand select (a 16:1 mux), a
32-bit prefix adder and the result select come to about 940 ps at SS, which
is an estimate, against 709 - 20 = 689 ps of a cycle after the setup
uncertainty.

Flow control
------------

Only the narrow control path waits. The 512-bit header slices never stall in
place. They wait in the header buffers while their lookups are delayed.

* A dispatch queue before the probe registers and a fetch queue before the
  action banks absorb collisions. Each queue is bypassed when empty.
* Two probes of one header to one slice go out in two cycles, table 0 first.
  Two fetches to one bank do the same.
* The match pipelines in the slices never stall, so the top pairs each hit
  with its probe by the fixed delay from edge 3 to edge 7.

Every buffer grants credits to the stage that fills it. Its depth covers its
credit loop, which is the number of cycles from taking a credit to its first
reuse, so that the stage runs at one header a cycle when nothing collides.
The entries beyond the loop hold headers kept back by collisions. A longer
run of collisions stops the stage that fills the buffer until the backlog
clears, which costs cycles but loses nothing.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Entry
     - Credit goes to
     - Loop (cycles)
     - Depth
   * - dispatch queue
     - both probes of a header
     - ``in_ready``
     - 5
     - 8
   * - header buffer
     - 512 header bits (per slice)
     - ``in_ready``
     - 11
     - 16
   * - fetch queue
     - both fetches of a header
     - dispatch
     - 7
     - 8
   * - output FIFO
     - 512 result bits (per slice)
     - fetch
     - 6
     - 8

The loops are counted as follows:

* Dispatch queue. A header takes its credit when it is accepted at edge 0.
  Its probes leave at edge 3 at the earliest. The return is registered at
  that edge, to keep the dispatch decision off the ``in_ready`` path, and is
  counted at edge 4, where ``in_ready`` is set again. A new header takes the
  credit at edge 5, so the loop is 5 cycles, and the 8 entries leave 3 for
  collisions.
* Header buffer. The credit is taken at edge 0 and the header is written at
  edge 1. The return comes with ``act_valid`` and is counted at edge 10,
  where the slice's head register takes the entry and ``in_ready`` is set
  again. A new header takes the entry at edge 11. The ALUs read the head up
  to edge 12, because containers that no instruction writes pass straight
  from it into the result, but they read the head register and not the
  entry. The loop is 11 cycles, and the 16 entries leave 5 for collisions.
* Fetch queue. Dispatch takes a credit at edge 3 when the probes go out. The
  fetches leave the queue at edge 8 at the earliest, and the fetch record
  registered at that edge returns the credit. Dispatch counts it into its
  registered credit flag at edge 9 and can use it at edge 10. The loop is 7
  cycles, and the 8 entries leave 1 for collisions.
* Output buffer. Fetch takes a credit at edge 8. The result is written to
  the FIFO at edge 12 and leaves it for a head register of the output stage
  at edge 13 at the earliest, where the return is counted. A fetch can use
  the credit at edge 14, so the loop is 6 cycles, and the 8 entries leave 2
  for a stalled output.

``in_ready`` is a register. It is set one cycle ahead from the credits left
after each edge, so it never depends on ``in_valid`` or on any logic after
the input port in the same cycle. This gives the upstream stage 355 ps of
its cycle for the ready path, and it costs the one cycle that the loops of
the dispatch queue and the header buffer count.

Output handshake
~~~~~~~~~~~~~~~~

``out_ready`` arrives 355 ps into the cycle, which leaves 709 - 355 - 20 =
334 ps. The first plan kept two head registers in each slice and let
``out_ready`` toggle their select flops in the same cycle. Flat timing of
that layout missed by 141.9 ps: the top's share of the path, up to about
400 um of wire from the east pin to slices 0 and 2, took about 145 ps, and
no placement or buffering shortens that wire. We therefore keep every
same-cycle load of ``out_ready`` within about 50 um of its pin, in an output
stage at the band's east end:

* Each slice keeps its 8-entry result FIFO and offers the entry at its read
  pointer at ``hdr_out_data``, straight from registers through the read mux.
* The output stage holds two head registers H0 and H1 of 2,054 bits (the
  header and the tenant), each loaded through clock gates, one for each
  slice's 512 bits and one for the tenant. They are read through a 2:1 mux
  whose select flop toggles on every transfer. The select flop is copied 65
  times, one for every 32 header bits and one for the tenant and
  ``out_valid``.
* Only the select copies, the valid bits V0 and V1 and the free flops see
  ``out_ready`` in the cycle it arrives. They stand within 50 um of the pin.
* A free flop holds whether a head register is free after the edge. One
  copy for each slice drives its ``out_free`` pin, so a slice pops its FIFO
  over a full-cycle path from a register, and the top's copy of the FIFO,
  which holds the tenants, pops with it.
* The heads are loaded a cycle later from registered state, and the mux
  selects are driven from registers, so the paths from the slices to the
  heads and from the heads to the ``out_header`` pins each have a whole
  cycle less their budgets.

A result always enters the FIFO at edge 12, and the heads take it at edge
13 at the earliest. That costs the cycle by which the FIFO used to be
bypassed, and the latency becomes 14. The exact update rule is in the
Interface note, section Output buffer. The slices' FIFOs and the top's copy
hold the same state, because they are written by the same ``act_valid`` and
popped by copies of one free flop.

Configuration and write slots
-----------------------------

The control port is AXI4-Lite with 32-bit data and a 12-bit address, on
``cfg_clk``. The registers and commands are given in the Interface note,
section Configuration registers. A command is written into the staging words
and the ``COMMAND`` register, and becomes a write slot in the header stream:

* At issue the staging words are copied into a slot data register on the
  core side, so the next command's staging writes can start at once. That
  register is loaded at every edge while a command is requested, not yet
  acknowledged and no slot is busy, so its clock gate's enable comes from
  registers only. Every AXI write waits from the ``COMMAND`` write until
  its response, so the staging words are stable while the command is
  requested, and the copy at the issue edge is the command's.
* ``in_ready`` is held low for one cycle and the slot takes that header's
  place in the pipeline.
* The slot passes the dispatch and fetch queues in order with the headers.
  It writes key select, seeds and context at edge 1, an entry when its turn
  reaches its slice's probe register, and an action word when its turn
  reaches the action banks.
* Headers accepted before the slot see the old contents and headers accepted
  after it see the new, whatever collisions delay either. The fixed edges of
  the pipeline table hold only when nothing collides, so a slot never writes
  at a fixed edge.
* The write response is given when the memory write is done. A slot that a
  core reset drops is answered SLVERR.
* No slot writes on an edge at which the core reset is asserted. The write
  enables of key select, the seeds, the contexts, the match macros and the
  action banks are all qualified with the core reset, so a slot whose write
  falls on that edge is dropped, writes nothing and is answered SLVERR,
  whatever its kind.

The slot's busy flag is kept on the core side. It is set at issue and
cleared only when the slot's memory write is done or by a core reset. A new
command waits while it is set, and ``STATUS`` bit 0 shows it.

A config reset does not stop a slot that was already issued. The slot
completes, but its completion gives no response, because the config reset
cleared the record that a response was owed. A command written after the
config reset waits until the busy flag clears. When a core reset follows,
the slot is dropped and the busy flag is cleared, again without a response.

Key select and the two hash seeds are configuration, like the memories.
Neither reset changes them, and they have no reset value. Software must
write them, the contexts, the entries and the action words after power-up
and before the first header.

Clocks
------

There are two clocks, and no asynchronous clocks.

* ``clk`` enters at the south-west corner, where the pipe's clock spine ends.
  Its period is 709 ps (1.41 GHz), and 4 ns (250 MHz) in scan shift.
* ``cfg_clk`` is ``clk`` with every other pulse removed by a clock gate
  inside the block, so its period is 1,418 ps (705 MHz). It is not a port.

The config clock gate (an ICGx1 behind the clock gate wrapper) takes
``clk`` from the top's tree. Its enable is the inverse of a register that
samples ``cfg_phase`` at every ``clk`` edge. The pipe drives ``cfg_phase``
to 1 in the ``clk`` cycle before each rising edge of the fabric's config
clock, so it toggles at every ``clk`` edge, and the sample is 0 in exactly
that cycle. The gate then passes the ``clk`` pulse that starts at the
fabric's edge, so every stage's ``cfg_clk`` rises with the fabric's config
clock. Each ``cfg_clk`` pulse is the high phase of one ``clk`` cycle, and
it rises on the same ``clk`` edge as every ``clk`` register, so in
simulation both domains sample at that edge before either updates, exactly
as the gates do. The AXI budgets hold against the fabric's clock as well as
against ``cfg_clk``, and the testbench drives the AXI side from a fabric
clock of its own with ``cfg_phase`` derived as above.

* ``cfg_phase`` has a 300 ps input budget against ``clk`` and a 0 ps hold
  budget, like the other inputs on ``clk``. It reaches only the sample
  register, so it never drives a clock gate's enable in the cycle it
  arrives.
* The functional constraints create ``cfg_clk`` on the gate's output as a
  clock generated from ``clk`` with the edges 1, 2 and 5 of ``clk``. In scan
  shift the gate passes every pulse, so the shift constraints time the
  config flops on ``clk`` itself.
* Paths between ``clk`` and ``cfg_clk`` are synchronous and are timed as
  ordinary paths between the two clocks, with no exception.
* In test mode (``test_mode`` 1) the gate's test enable is held, so it
  passes every ``clk`` pulse as ``cfg_clk`` and every flop shifts on one
  clock.

No functional clock-gate enable on ``clk`` depends on a top port in the
cycle the port's value arrives, because the gates are clocked ahead of the
registers by the tree below them. Every such enable comes from registers.
The write slot's data register is loaded while a command waits and no slot
is busy, from registered state only (section Configuration and write
slots). The flops that see ``out_ready`` in its own cycle (section Output
handshake) have no clock gate but a hold mux. Two exceptions are
deliberate:

* The AXI inputs drive the enables of the staging and ``COMMAND`` gates
  within their own ``cfg_clk`` cycle of 1,418 ps, where the 780 ps budget
  leaves the gates over 300 ps after the tree's lead. Timing covers them.
* ``scan_en`` drives every gate's test enable and ``test_mode`` the config
  gate's. Both are held at 0 by case analysis in the functional mode.

Resets
------

``rst_n`` (core) and ``cfg_rst_n`` (config) reach only their synchronizers
asynchronously. Each goes to its own two-register synchronizer, ``rst_n`` on
``clk`` and ``cfg_rst_n`` on ``cfg_clk``. Every other flop is reset
synchronously by its domain's synchronized reset, because ASAP7's scan flops
have no asynchronous reset, and so that a reset never changes a flop between
edges, in its own domain or at a memory pin. The top gives the synchronized
core reset to each slice as a registered reset, so all five parts leave
reset on the same edge, three ``clk`` edges after ``rst_n`` rises.

Each reset alone does the following, and the Interface note lists the exact
state in its section Resets:

* A core reset drops every header in flight, clears the queues, buffers,
  credits and counters, drops an issued slot (answered SLVERR) and holds
  ``in_ready`` and ``out_valid`` low. The config side keeps running and
  answers a ``COMMAND`` write with SLVERR while the core is in reset.
* A config reset clears the AXI side, the staging words, ``COMMAND`` and a
  command not yet issued. The core side keeps running, and an issued slot
  completes.
* Neither reset changes key select, the seeds or any memory.

No port accepts a transfer while the logic behind it is in reset.
``in_ready`` and ``out_valid`` are 0 while the core is in reset, and the AXI
ready and valid outputs are 0 while the config side is in reset.

Minimum lengths
~~~~~~~~~~~~~~~

Both resets must be held for at least 8 ``clk`` cycles.

* ``rst_n``. The pin can fall just after an edge, so the first synchronizer
  stage may take it up to 1 cycle late. The two synchronizer stages and the
  registered reset take 3 more cycles before every core flop is in reset.
  The config side must then see the core in reset for a whole ``cfg_clk``
  cycle, so that ``STATUS`` bit 1 shows it and a ``COMMAND`` write is
  answered SLVERR. That is 2 ``clk`` cycles, and the ``cfg_clk`` cycle may
  start 1 ``clk`` cycle late because of its phase. This gives
  1 + 3 + 2 + 1 = 7 cycles, and we set 8 so that both resets have one
  length.
* ``cfg_rst_n``. The first stage may take it up to 1 ``cfg_clk`` cycle late,
  the two stages take 2 more, and 1 ``cfg_clk`` edge with the synchronized
  reset asserted clears the AXI side. This gives 4 ``cfg_clk`` cycles, which
  is 8 ``clk`` cycles.

In test mode every internal reset, the slices' included, is driven from its
pin, so that shift never resets a flop.

Scan and clock gating
---------------------

We use full scan. Every flop is on a chain.

* Each slice has 4 chains, with ``scan_in`` and ``scan_out`` of 4 bits.
* The top has 16 chains at its ports. Top chain k runs from its port into
  chain k mod 4 of slice k/4 (integer division) and then through its share
  of the top flops to its ``scan_out`` port, so chains 0 to 3 start in
  slice 0 and chains 12 to 15 in slice 3. A slice's ``scan_in`` pins are
  then driven by the top's ``scan_in`` ports in the layout, as in the RTL.
* No chain ends on a synchronizer's first stage. That flop can go
  metastable in function, so its output drives only its second stage and
  the next scan input, and never a port.
* ``scan_en`` selects shift and is also the test enable of every clock gate.
* ``test_mode`` holds the config clock gate open and bypasses every
  internal reset, as above.

Shift runs at 250 MHz. The top flops are shared evenly over the 16 chains,
so the chains differ in length only by the slice chains, which the slice's
own stitching balances.

Every register group with a load enable has a clock gate (the ICGx1 cell
behind the clock gate wrapper, with its test enable on SE). This includes
the buffer entries, the head registers, the action registers and the
macros' clock pins. The exceptions are the flops of the output stage that
see ``out_ready`` in its own cycle, which hold their state through a mux.
The config clock gate is the one gate whose test enable is ``test_mode``
rather than ``scan_en``.

Floorplan
---------

.. code-block:: text

   +----+----------------+--+----------------+----+  north
   |    |  slice 2 (MX)  |ch|  slice 3 (MX)  |    |
   | W  |  macro row     |  |  macro row     | E  |
   |    +----------------+--+----------------+    |
   |    | key/hash/ctx  | action banks 0-7  | out |
   |    | dispatch      |  fetch, config    | ctl |
   |    +----------------+--+----------------+    |
   |    |  macro row     |  |  macro row     |    |
   |    |  slice 0 (R0)  |ch|  slice 1 (R0)  |    |
   +-clk+----------------+--+----------------+----+  south (AXI)

The slices sit in two rows of two. The top holds a band across the middle
and thin strips along the west and east edges. The header runs west to east
and the lookups run north and south between the band and the slices, so
every macro round trip stays short.

Slice
~~~~~

* The eight ``fakeram_256x128`` macros are 16.72 x 84 um each, which is
  8 x 16.72 x 84 = 11,236 um2.
* The cells come to about 10,000 um2 at about 70,000 cells. Both figures
  are estimates until trial synthesis.
* Utilization counts cells, taps and macros over the core. At the
  specification's 63% the slice core is (11,236 + 10,000) / 0.63 = 33,700
  um2, about 170 x 200 um.

The outline sets the exact shape. Across the top's 350 um width stand two
slices, one channel of at most 12 um and the two edge strips. With a 10 um
channel and 4 um strips the slice is 166 um wide, and 33,700 / 166 = 203 um
tall.

The eight macros stand in one row along the slice's north edge, which faces
the band. They are mirrored in pairs so that each pair's pins share one
channel, and the row is 8 x 16.72 = 134 um long. The header buffer, the ALUs
and the output FIFO fill the part south of the macros, about 119 um deep.
The macros block M1 to M4 only, so the north-edge pins route over them on M5.

Slices 2 and 3 are mirrored about the x axis (MX), so their north edge also
faces the band. Slices 0 and 1 are placed R0.

Top
~~~

* The outline is a rectangle 1.5 times as tall as wide, about 350 x 525 um.
  It is fixed at RTL freeze.
* Its height holds two slices and the band, 2 x 203 + 119 = 525 um.
* The band is about 350 x 120 um. It holds key select, hash, the two
  ``fakeregfile_64x64`` context macros (8.36 x 28 um each) and dispatch at
  the west end, the eight ``fakeram7_256x256`` action banks (33.25 x 84 um
  each, 8 x 33.25 = 266 um in a row, pairs mirrored) with fetch and config
  in the middle, and output control at the east end.
* The top's own cells are about 38,000 (an estimate), about 5,400 um2 at the
  slice's cell density, and the band holds 8 x 33.25 x 84 + 2 x 8.36 x 28 =
  22,812 um2 of macros.
* Slices 1 and 3 get their header bits over slices 0 and 2 on M6, and slices
  0 and 2 send theirs out over slices 1 and 3. Repeaters stand in the
  channels between slices, which are at most 12 um wide.
* The edge strips hold the port buffers.
* The output stage stands at the band's east end. Its select copies, valid
  bits and free flops are kept in a placement region within 50 um of the
  ``out_ready`` pin. Its 2 x 2,054 head flops and the mux, about 2,000 um2
  with their buffers, take the band east of the action banks and the east
  strip.

Trial layout
~~~~~~~~~~~~

The first layouts at full size gave a slice of 172.96 x 200.88 um. Its
width is set by the macro row (134 um) with its pin channels and halos,
and its height by 63% utilization. The top then comes to 392.47 x 588.60
um, exactly 1.5 times as tall as wide, with 12 um channels between the
slices, 16.2 um edge strips and a band 184.7 um tall. Both are larger than
the plan's 350 x 525 um because the slice is wider than 166 um.

The outline is fixed at RTL freeze:

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Area (um2)
   * - ``mau_slice``
     - 172.96
     - 200.88
     - 34,745
   * - ``mau`` (die)
     - 392.47
     - 588.60
     - 231,009

The slice's height is its core at 63% utilization of the synthesized cells,
taps and macros, over the width that the macro row sets. Since the head
registers moved to the top's output stage (Design review, row 24), the same
rule gives the slice 198.72 um (34,371 um2), 2.16 um less than at freeze
and within the frozen area. The die keeps its frozen outline, and the band
between the rows of slices is 4.32 um taller. The die is two
slices, an 11.98 um channel, two 16.2 um edge strips and 1.08 um core margins wide, and 1.5 times
as tall as wide.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
   * - top
     - west, beside each row of slices
     - ``in_header`` (containers 0 to 31 beside the south row)
   * - top
     - west, beside the band
     - ``in_valid``, ``in_ready``, ``in_tenant``, ``cfg_phase``, ``rst_n``,
       ``cfg_rst_n``, ``test_mode``, ``scan_*``
   * - top
     - east, beside each row of slices
     - ``out_header``
   * - top
     - east, beside the band
     - ``out_valid``, ``out_ready``, ``out_tenant``
   * - top
     - south-west corner
     - ``clk``
   * - top
     - south, under the channel between slices 0 and 1
     - ``s_axi_*``
   * - slice
     - west
     - ``hdr_in_data``, ``hdr_in_enable``, ``hdr_in_write``
   * - slice
     - east
     - ``hdr_out_data``
   * - slice
     - north
     - ``key_*``, ``probe_*``, ``hit_*``, ``act_*``, ``clk``, ``rst_n``,
       ``scan_*``, and ``out_free`` at the east corner

``out_free`` enters the slice on the band side at the east corner, nearest
the output stage.

The slice's north edge carries 921 signal pins on 172.96 um, one every
0.19 um, which is one pin in about four M5 tracks (48 nm pitch). Its west
and east edges carry 514 and 512 pins on 198.72 um.

Layers
~~~~~~

* The slices route on M1 to M5.
* The top routes on M1 to M7, and uses M6 and M7 over the slices.
* M8 and M9 carry power only.

Clock tree
----------

* Insertion delay is at most 650 ps for ``clk`` and 765 ps for ``cfg_clk``.
  The config tree starts behind the config clock gate.
* Skew is at most 120 ps over all sinks of a clock at both levels, measured
  flat.
* The trunk runs from the pin up the west strip to the band and along it.
  The slice taps are on the slices' north edges.
* The top delivers each slice tap about one slice insertion (about 280 ps
  at SS) ahead of its own registers, so that slice and top registers
  see the same mean arrival and the port budgets hold.
* Macro clock pins hang on the register tree.
* Flops and clock buffers are LVT. SLVT is used only where repair needs it,
  at most 25% of the cells of each level.

The trunk is built of placed INVx11 inverters, an even number on every
branch, on M6 and M7 with double spacing. It runs 481 um from the pin to the
centre of the four taps in segments of at most 100 um, splits once for each
row of slices, and ends in one tap inverter beside each slice's clock pin,
so the four taps are equally far from the pin. The slice's own tree takes
about 260 to 300 ps from its pin to its registers at SS. It is built of
BUFx12f and BUFx16f under a BUFx16f root, which stands in the row under
the pin, at the south edge of the macro row. The top's
registers, macros and clock gates are grouped by 150 um squares of the die,
and each group has a root of its own at its centroid with a tree below it.
The roots near the centre hang on a branch buffer at the trunk's centre;
the others are fed by buffers every 100 um along the band and then along
the strip, from a third inverter at the centre on the trunk's last stage,
and feeds that share a stretch share their buffers. A clock gate whose
registers spread over 100 um has a copy for each part of them. Delay
buffers in front of each root bring the mean of its registers to the mean
tap arrival plus the middle of the slice's insertion, so both levels see
one mean arrival; the roots at the far ends of the east strip come later
than that without delay buffers.

The config clock gate is clocked from its own branch, ahead of the
registers by the delay of the config tree behind it, and the config tree is
padded to the mean of the ``clk`` registers, so paths between the two clocks
see no skew. The gate's enable comes from the ``cfg_phase`` sample register,
which hangs on the register tree, so the enable has the cycle less that
lead, which is the budget of the slot and buffer clock gates too.

Power
-----

The slice grid ends in M5 straps, which are its supply pins. The top joins
them with M6 and M7 straps and carries an M8 and M9 mesh fed from bumps,
which the IR analysis models as source points.

The M8 and M9 straps are 1.6 um wide, with 1.0 um between the VDD and VSS
strap of a pair. M9 runs at a 43.2 um pitch and M8 at 10.8 um. A bump is a
16 um pad centred on an M9 strap of its rail. Bump rows stand 43.2 um
apart. Along a row the rails alternate from one M9 pair to the next, and
each pair alternates from row to row, so each rail has bumps in every row
on every other pair, 86.4 um apart along a strap and along a row. With
rows of one rail only, one rail always ended a row pitch short of the
north or south edge (2.50% on VDD by the north edge in run T4). The M9
pairs are centred across the core and the bump rows on the die's height,
so the outer pairs stand about 20 um from the west and east edges and the
outer rows, which carry both rails, 13.5 um from the south and north
edges. The IR analysis feeds each bump at eight points along the strap
under its pad.

The static drops of the two levels add, because a slice cell sees the top's
drop at the slice's supply pins and then the slice's own. We share the
specification's 3% per rail as follows:

* at most 2.0% in the top, from the bumps to every supply pin, the slices'
  M5 pins included,
* at most 1.0% in the slice, from its M5 supply pins to every cell and
  macro.

The macro powers are estimates, 3 mW per ``fakeram_256x128``, 5 mW per
``fakeram7_256x256`` and 1 mW per ``fakeregfile_64x64``. A slice's macros
then draw 8 x 3 = 24 mW and the top's 8 x 5 + 2 x 1 = 42 mW.

The top grid carries the slices' current, so the top analysis must load each
slice's M5 supply pins with that slice's full power, 4 x (cells + 24 mW) for
the four. The sign-off command loads a hardened block with the power of its
own run by default, which is what we use.

Timing budgets
--------------

All timing is at SS (0.63 V, 100 C) with 5% OCV, 20 ps setup and 8 ps hold
uncertainty. Hold is checked at FF (0.77 V, 0 C) as well. The macros have a
typical-only timing model, so every macro figure is an estimate.

The top port budgets, and the slice port budgets that all four instances use
unchanged, are in the Interface note, section Port budgets. They count from
the mean clock arrival at the registers of each level. A crossing is split
so that the top's share plus the slice's share plus the 20 ps uncertainty
is the 709 ps period. The slice's share is 709 - 20 - budget. The top's share
is the budget, less the external delay where the path starts or ends at a
top port.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Path
     - Top share (ps)
     - Slice share (ps)
   * - edge 0
     - ``in_header`` port (300 ps external) to the slice's west register
     - 180
     - 209
   * - edge 1
     - slice west register to the top's key register
     - 330
     - 359
   * - edge 4
     - top probe register to the slice's probe register
     - 400
     - 289
   * - edge 7
     - slice per-way match to the top's hit register
     - 420
     - 269
   * - edge 10
     - top action data register to the slice's action register
     - 450
     - 239
   * - edge 13
     - slice FIFO entry, through the read mux, to the top's head register
     - 380
     - 309
   * - ``out_free``
     - top free flop to the slice's FIFO pointers
     - 300
     - 389

Flat timing with extracted parasitics of both levels, at SS and FF, is the
final check of every crossing.
