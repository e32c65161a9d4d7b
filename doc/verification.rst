Verification
============

The stage is verified by one self-checking testbench, ``mau_tb`` in
``tb/mau_tb.sv``, written from the interface note and the plan. It drives
``mau`` through its ports only and compares everything that comes out against
a reference model (``tb/mau_model.sv``). The file list is ``tb/mau_tb.f``.

Reference model
---------------

The model holds key select, seeds, contexts, entries and action words as the
commands have written them, and computes the result of each header when it is
accepted: CRC-32 hash, remap with its 12-bit carries and limits, four-way
match with the lowest way winning, action fetch and the instruction
priorities. A command changes the model at the edge of its write slot, so
headers taken before the slot see the old contents and headers taken after it
see the new.

A timing model follows each header and slot through dispatch, fetch and the
output buffer. Dispatch and fetch are in-order servers that a colliding
header holds for two cycles. The output buffer is the FIFO and output stage
of the interface note: a result enters the FIFO at edge 12, a head is loaded
from the FIFO at edge 13 at the earliest, and the FIFO's eight entries are
the fetch stage's credits, each returned at the edge at which its header
leaves the FIFO. Dispatch also takes one of the fetch queue's eight credits
for each header and action slot, and gets it back two edges after the item's
last fetch cycle. The model is driven by the edges at which the stage really
took headers and by ``out_ready``.

The model keeps the six counters edge by edge. Each event is counted, and
each read answered, as the Interface note gives in its section Configuration
registers, and a core reset clears the counters at its first edge.

The header and AXI inputs are set by one process 1 ps after each falling
``clk`` edge, so every test thread has made its changes for the cycle by then
and the random draws come in a fixed order. Headers draw from a random source
of their own, apart from the threads that program the stage.

What is checked
---------------

In every cycle after the core reset has acted:

* ``out_valid`` equals the model's head valid bit. A header may come out
  later than the model's earliest time if a collision or stall happened
  during its passage or in the 16 cycles before it was taken, because the plan leaves the queues' credit timing
  open there, but never earlier and never out of order.
* Every header handed on matches the model in all 2,048 bits and the tenant.
* ``out_valid``, ``out_header`` and ``out_tenant`` hold while ``out_ready`` is
  0 (assertion), and ``in_ready``, ``out_valid`` and ``out_tenant`` change only
  at clk edges.
* ``in_ready`` is 1 unless a command slot, a collision or a stall explains it,
  and each command that issues a write slot takes exactly one cycle of
  ``in_ready``.
* The dispatch queue never holds more than 8 headers and the header buffers
  more than 16.
* ``in_ready`` and ``out_valid`` are 0 from the fifth edge after ``rst_n``
  falls to the third edge after it rises, and ``in_ready`` is 1 at the fifth.
* No AXI ready or valid output is high while the config side is in reset.
* ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are 1 only at a
  config edge after one at which their valid was 1, so a ready never leads
  its valid, also through long idle stretches. ``s_axi_bvalid`` and
  ``s_axi_rvalid`` never rise without a write or read taken and unanswered.
* Every AXI response: ``bresp`` and ``rresp`` exactly, read data under a mask
  that leaves out only the ``STATUS`` bits in flux, ``bvalid`` and ``rvalid``
  held until taken. A command response must come after the model's memory
  write, a ``COMMAND`` write must not be taken while an earlier command is
  busy, and no other write may be taken while a command waits for issue.
* The counters exactly, read in traffic, through core resets and at idle.
  While headers are in the stage, a read of a random counter is made at a
  random config edge whenever the read channel is free. A run fails if no
  counter is read with headers in the stage.
* The model's CRC against known answers at the start of every run.

Runs
----

Each run is selected with ``+test=NAME``, ``+seed=N`` changes its random
choices and ``+trace`` prints the ports every cycle. The random start state
is given by the simulator (``+verilator+rand+reset+2`` in Verilator).

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - Covers
   * - ``workload``
     - 8 tenants, each with its two tables in different slices, every header
       hits both tables with random action banks, ``out_ready`` 1. Prints
       ``FIGURE headers_per_kcycle`` (over 5,000 headers after a warm-up of 500),
       ``FIGURE latency_cycles`` (largest latency of a header that met no
       collision and no queue) and the window as ``workload_start_ns`` and
       ``workload_end_ns``; fails below 850 or above 14.
     - Review 1 and 7, throughput and latency requirements
   * - ``back_to_back``
     - 2,000 headers chosen by the model to have no collision, mixed hits,
       plain misses, a disabled table and row forced misses. Must take exactly
       one header a cycle, with latency 14.
     - Review 1
   * - ``collisions``
     - Both tables in one slice and every action word in bank 0, so most
       headers collide on both. ``out_ready`` 1, then random. ``COLLISIONS``
       read back.
     - Where requests meet (probes, fetches)
   * - ``backpressure``
     - Random ``in_valid`` and ``out_ready`` every cycle, rounds of full
       stall that fill every buffer, mixed slices.
     - Review 8 (function), output buffer
   * - ``slots``
     - Commands of every target in mid-traffic, twelve commands posted back
       to back with no wait for responses, key select and seeds changed under
       traffic, then entry and action slots swept so that one lands right
       after a header whose probes collide in the slot's slice and whose
       fetches collide in the slot's bank. The run fails if neither case is
       reached. Every flow is looked up afterwards. Last, an action slot
       waits for issue behind a stalled output and a full dispatch queue,
       with a staging write posted right behind its ``COMMAND``. The write
       must wait for the ``COMMAND``'s response, so it is taken after the
       slot's memory write, and a lookup shows the word as staged before the
       ``COMMAND``.
     - Review 3 (staging), review 4
   * - ``limits``
     - Rows 2046 and 2047 with carries beyond, a whole-space mask with a small
       limit, a single row at 2047, limits inside the mask, action words at
       2047 and carries beyond (base 1,984, index 100), a disabled table.
       Action indexes of 1024 and above (1024, 1025, 1100, 1500, 1624, 2047)
       against limits just below them, at them and above them. Counters
       read back.
     - Review 2
   * - ``registers``
     - ``ID`` at all four byte offsets, staging words under every strobe,
       unmapped and read-only addresses, a read taken beside a write of the
       same register, targets 6 and 7 (SLVERR), counters through a config
       reset (kept) and a core reset (cleared), a ``COMMAND`` during a long
       core reset (SLVERR, no slot) and ``STATUS`` there. Starts with each
       reset alone, config first.
     - Register map, resets
   * - ``reset_traffic``
     - Each reset alone and both together at 8 cycles in mid-traffic, a
       header offered through the core reset and an AXI read right after the
       config reset. Core resets at several points of a slot. A config reset
       while an action slot is held behind a stalled output: no response,
       ``STATUS`` busy, and the next command waits until the slot is done.
       Starts with each reset alone, core first. No reprogramming after the
       resets.
     - Resets requirement, review 3
   * - ``reset_sweep``
     - Core, config and both resets of 8 cycles started at each of 14 cycles
       after a ``COMMAND`` is taken, covering its transfer to the core side,
       the slot and the response. Each result is read back through a lookup,
       and every flow after each sweep. Then entry, action, context, key
       select and seed slots whose memory write falls at each edge from 6
       before to 6 after the first edge of a core reset. Where that edge
       would come after the reset has begun, ``rst_n`` falls before the
       ``COMMAND`` is posted. Each slot's new contents change the result of
       one header, which is looked up after the response. A write before
       that edge must be answered OKAY and found, and a write at that edge or
       after it answered SLVERR and not found.
     - Review 3 and 6, resets requirement
   * - ``sweep``
     - Key containers on local containers 14 and 15, so that every writable
       container carries operands. Every opcode, the reserved ones included,
       on every writable container of every slice, with B from a container
       or an edge immediate, each under 12 operand patterns (A above, below
       and equal to B, 0 against all ones both ways, shifts by 0, 31 and by
       values with bits 31:5 set, carries of one). The 164 action words lie
       in every bank at one row and at the eight rows that differ from it in
       one address bit, and each is fetched. Entries fill all four ways of
       eight rows in each half of every slice, way 0 first, and are then
       rewritten while the same rows are looked up.
     - ALU, action memory and match macro addressing
   * - ``test_mode``
     - ``test_mode`` set to 1 with both resets held, then traffic in every
       slice with core resets of 8 cycles at random points and at eight
       successive cycles. ``in_ready`` and ``out_valid`` must be 0 after the
       first edge at which ``rst_n`` is 0, and a header must be taken at the
       second edge after ``rst_n`` rises. Back in functional mode every flow
       is looked up and the counters are read.
     - Test-mode reset bypass

The sign-off list of runs is::

    +test=workload
    +test=back_to_back
    +test=collisions
    +test=backpressure
    +test=backpressure +seed=2
    +test=slots
    +test=limits
    +test=registers +verilator+rand+reset+2 +verilator+seed+3
    +test=reset_traffic +verilator+rand+reset+2 +verilator+seed+9
    +test=reset_sweep +verilator+rand+reset+2 +verilator+seed+5
    +test=sweep
    +test=test_mode +verilator+rand+reset+2 +verilator+seed+7

The twelve runs take about 8 s of CPU time together in Verilator, and none
takes much more than 1 s.

Reading of the interface note
-----------------------------

Writes to read-only registers and the edges at which the counters count
and are read follow the Interface note, section Configuration registers.
Where the note leaves a choice, the bench takes the following:

* A slot holds each in-order server up to its own write for one cycle. A key
  select, seed or context slot holds neither dispatch nor fetch, an entry slot
  holds dispatch and an action slot holds both. A slot needs no output credit.
* A header with both a probe and a bank collision loses two cycles and counts
  two in ``COLLISIONS``.
* The staging words go with a command as they stand when its ``COMMAND``
  write is taken.
* The core enters reset at the fourth edge after ``rst_n`` falls. A slot is
  written and answered OKAY when its memory write falls before that edge, and
  dropped and answered SLVERR when it falls on that edge or later. This holds
  in traffic as well, where the model's write edge is that of its dispatch
  and fetch servers. A command that still waits for issue at that edge is
  dropped and answered SLVERR.
* A register other than a counter is read as it stood before the config
  edge that takes the read, as for a read beside a write.
* ``COMMAND`` reads back the last value written, refused commands included.
* ``STATUS`` busy stays 1 after a config reset while an issued slot is still
  in flight.
* An AXI ready is raised only after its valid was seen, never ahead of it.
  The note does not say whether a ready may lead its valid, which AXI4-Lite
  allows, so the bench takes the simpler reading that a ready answers a
  request.
* In test mode the core registers take ``rst_n`` at the edge itself: they are
  in reset from the first edge at which it is 0 and leave reset at the first
  edge at which it is 1, so ``in_ready`` rises after that edge.
* ``test_mode`` is static, so the bench changes it only while both resets
  are held, as at a power-up in the other mode. The memories keep their
  contents across the change.

Not tested
----------

* Counter wrap at 2^32.
* ``COMMAND`` writes with partial strobes.
* Scan shift and ``scan_en`` (held at 0), which the scan shift simulation
  covers.
* AXI requests in test mode, where ``cfg_clk`` is ``clk`` and the bench's
  master no longer runs at the config clock's rate, and ``cfg_rst_n`` in
  test mode.
* The high counter bits, because no run counts beyond a few thousand.
* Whether a core reset clears the dispatch's launch records. They form a
  four-stage shift register into which nothing is issued during reset, so
  any reset of the minimum length empties them and no port can show the
  difference.
* Reset pulses shorter than 8 cycles, and reset edges other than at the
  falling clk edge.
* Exact ``out_valid`` timing while the queues are backed up, beyond the
  order and earliest-time checks above.
* The AXI side with more than one write or read outstanding from the master
  at once, beyond posted writes.

Known weaknesses
----------------

* A coverage build changed the cycle at which programming ended, and with it
  the random draws of the workload. The workload therefore gives each table's
  keys every action bank once, and takes its latency figure from a phase at
  a third of the rate, where the queues drain between collisions.

Gate-level simulation of the slices
-----------------------------------

With the slices replaced by their synthesized or routed netlist, every run
passed except ``backpressure``, which stopped at cycle 25,314 from every start
state::

    BENCH ERROR test backpressure seed 1 cycle 25314: in_ready low with no command, collision or stall to explain it

Neither the RTL nor the netlist was at fault. We found two faults in the
bench.

* The header and AXI drivers were separate processes at the falling edge and
  drew from one random source. Verilator ran the header driver first with
  RTL slices and the AXI driver first with netlists. The draws were the same
  in number, so the two runs agreed at every port until ``out_ready`` first
  differed at cycle 13,794, after which the stimulus was different. With the
  drivers in one process and the headers on their own source, RTL and both
  netlists give the same port trace, cycle for cycle, in all twelve runs.
* The timing model dispatched without the fetch queue's credits. In a full
  stall the stage keeps headers in its dispatch queue once the fetch queue is
  full, while the model had already passed them on. After the stall the
  stage drained them at half rate through probe collisions, with ``in_ready``
  low every other cycle, and the model recorded no delay for more than the
  16 cycles that the check allows. The old bench failed in the same way on
  RTL with other seeds. The model's dispatch edges now equal those of the
  RTL stage for every header and slot of the twelve runs, which we checked
  once with a debug build that compared the two.

.. list-table::
   :header-rows: 1

   * - Runs
     - Old bench
     - New bench
   * - ``backpressure`` on RTL, seeds 1 to 100
     - 3 fail (9, 22, 37)
     - all pass
   * - ``collisions`` on RTL, seeds 1 to 100
     - 1 fails (82)
     - all pass
   * - Eleven tests on RTL, seeds 1 to 30
     - 3 fail (``backpressure`` 9 and 22, ``sweep`` 9)
     - 1 fails (``reset_traffic`` 25, see the next section)
   * - Sign-off list on the synthesized and routed slice netlists, four start states
     - ``backpressure`` fails
     - all 96 pass, port traces equal to RTL

Slot writes on the first edge of a core reset
---------------------------------------------

``reset_traffic`` with ``+seed=25`` stopped on RTL at edge 14,336, the
first edge of a core reset::

    BENCH ERROR test reset_traffic seed 25 cycle 14369: COMMAND 0005002b answered SLVERR, but header 2468 shows its write at edge 14336 reached memory

The fetch stage issued an action slot at that edge, and bank 3 took the
word. The reset cleared the fetch record at the same edge, so the slot never
completed and the command was answered SLVERR. An entry slot whose macro
write falls on that edge behaves the same way. ``reset_sweep`` had not found
it, because it put entry slots only at even offsets from the ``COMMAND``
and action slots only at odd ones. The RTL now gates the write enable of
the action banks and of the match macros with the core reset, so no entry
or action write lands on an edge at which the core reset is asserted.

A slot sweep at the end of ``reset_sweep`` now covers these edges. The
offset is the slot's write edge less the first edge of the core reset. For
each kind of slot the sweep first measures the write edge without a reset,
then starts the core reset so that the write falls at each offset in turn,
and checks that the offset and the model's write edge come out as planned.
We ran it on a copy of the tree with the two write enables as they were
before the fix. It failed at offset 0 for both kinds::

    BENCH ERROR test reset_sweep seed 1 cycle 14026: COMMAND 0004003a answered SLVERR, but header 337 shows its write at edge 13998 reached memory
    BENCH ERROR test reset_sweep seed 1 cycle 15851: COMMAND 0005000a answered SLVERR, but header 393 shows its write at edge 15823 reached memory

With the fix, entry and action slots are answered OKAY up to offset -1 and
SLVERR from offset 0. A context slot is still written at offset 0 and
answered OKAY, because its write at edge 1 is not gated. The answer agrees
with the memory, which is all that the interface note asks at that edge.
Both columns below use the present bench.

.. list-table::
   :header-rows: 1

   * - Runs on RTL
     - Before the fix
     - With the fix
   * - ``reset_sweep`` as in the sign-off list
     - fails at offset 0 for entry and action slots
     - passes
   * - ``reset_sweep``, seeds 1 to 30
     - all 30 fail
     - all pass
   * - ``reset_traffic``, seeds 1 to 30
     - 1 fails (25)
     - all pass
   * - The other nine tests, seeds 1 to 30
     - all pass
     - all pass

Output stage, gated config clock and one reset-edge rule
--------------------------------------------------------

The changed plan moved the output heads into an output stage at the top, so
that every result enters the output FIFO at edge 12 and the latency is 14.
It also made ``cfg_clk`` a clock gate on ``clk``, gave every kind of slot
one rule at the first edge of a core reset, and holds every AXI write while
a command waits for issue. We changed the bench as follows.

* The model loads a head only from the FIFO, decided from the state before
  the edge. ``back_to_back`` requires a latency of 14.
* The counters are read in traffic. With the divider, config registers in
  RTL simulation sampled the counters a delta after ``clk`` had updated
  them, so ``check_counters`` waited for the stage to drain before each
  read. Both clocks now rise in one simulation step, so that wait is gone,
  and each read is compared with the model's counters at its own edge.
* A slot of any kind whose write falls on the first edge of a core reset
  must be answered SLVERR and leave the memory as it was. The bench no
  longer takes either answer there, and key select, seed and context slots
  are swept over the same 13 offsets as entry and action slots.
* The model's CRC is checked against five known answers from a separate
  byte-table CRC-32/MPEG-2, whose result for "123456789" is the standard
  check value 0x0376E6E7.
* No write may be taken while a command waits for issue, and ``slots``
  holds an action slot back behind a stalled output with a staging write
  right behind its ``COMMAND``.

Each new check was seen to fail on a copy of the tree with one change:

.. list-table::
   :header-rows: 1

   * - Change
     - Runs that fail
     - First failing line
   * - RTL of the previous plan
     - all 12
     - ``out_valid high before the model has a result``, and in
       ``workload`` ``read of 040 gave 00000005, expected 00000004 under
       mask ffffffff``
   * - ``HEADERS`` counts a header at its accept edge
     - 11, all but ``test_mode``
     - ``read of 040 gave 00000009, expected 00000008 under mask ffffffff``
   * - Free flop set from ``~(V0 | V1)``
     - all 12
     - ``out_valid 0, expected 1 for header 261 accepted at 11263``
       (``back_to_back``)
   * - Key select, seed and context writes not held off by the core reset
     - ``reset_sweep``
     - ``COMMAND 00030015 answered 10, and the lookup after it finds the
       memory otherwise``
   * - CRC reflected (polynomial 0xEDB88320, key bit 0 first) in both the
       RTL hash and the model
     - all 12, by the known answers alone
     - ``model hash of key 000000313233343536373839 from seed 816474c5 is
       636a65db, expected 0376e6e7``
   * - Staging writes taken while a command waits for issue
     - ``slots``, ``sweep``
     - ``COMMAND 00040243 answered before its memory write at edge -1``,
       because the staging write's response overtakes the command's. With
       the held-back slot run first in ``slots``, its lookup fails with
       ``container 4 seen 8269e56b expected 7d961a94``, the late word.
   * - No counter reads of the bench's own in traffic
     - 7 of 12 (the other five read counters in traffic through
       ``check_counters``)
     - ``no counter read was taken with headers in the stage``

On the RTL of the plan:

.. list-table::
   :header-rows: 1

   * - Runs
     - Result
   * - Sign-off list, top and slice
     - all 12 pass: 892 headers per kcycle, latency 14, 1,000 headers per
       kcycle back to back
   * - Each test, seeds 1 to 100
     - all pass, except three random start states at which an assertion of
       the dispatch queue or of a result FIFO fires before the first reset
   * - Coverage and mutants
     - 100% of 433 lines and 176 branches; 29 of 30 mutants caught and 19 of
       20 in control logic


The two surviving mutants hold bit 23 of ``ACTION_MISS1`` at 0 and keep the
dispatch's launch records out of the core reset, both listed under Not
tested. Gate-level simulation of the new netlists was not run, so counter
reads in traffic on the netlists are still open.

Scan shift and reset runs
-------------------------

The final netlists of both levels, which go into the GDS and the hand-off,
are checked by a scan shift simulation (``make scan-shift``,
``tests/scan_shift/``). A script first traces every
chain back from its ``scan_out`` port through the scan flops and any buffers
or inverters. It fails unless each chain starts at the ``scan_in`` port of
the same number and every scan flop lies on exactly one chain. ``SDFHx1``
has only ``QN``, so every stage inverts, and the trace counts the inverting
stages of each chain.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Scan flops
     - Chain lengths
   * - ``mau_slice``
     - 4
     - 15,758
     - 3,940, and 3,938 on chain 3
   * - ``mau``
     - 16
     - 72,500 with the slices
     - 4,532, and 4,530 on chains 3, 7, 11 and 15 and 4,528 on chain 14

The figures are from the final netlists of runs R11 (slice) and R13c
(top).
At the top, chain k starts at ``scan_in[k]``, runs through chain k mod 4 of
slice k/4 to that slice's ``scan_out`` pin, and then through 592 top flops
(588 on chain 14) to ``scan_out[k]``. Every register of both levels is on a
chain.

The floorplan check traces the chains and the ``scan_en`` nets on the placed
databases, and ``make check-scan`` repeats those items on the final
databases. In both, every scan flop's ``SE`` and every clock gate's ``SE``
must come from ``scan_en`` through buffers only, except the config clock
gate's, which comes from ``test_mode``.

The bench holds ``scan_en`` at 1, and at the top also ``test_mode`` at 1 with
``cfg_phase`` held still: test mode holds the config clock gate open, so the
config flops shift on every ``clk`` edge. It starts from unknown registers and shifts zeros, then ones, each
as long as the longest chain, then a random sequence twice that length, at
4 ns a cycle. It checks that:

* the first known bit reaches each ``scan_out`` after exactly the traced
  length,
* every later bit equals the bit shifted in that many edges before, inverted
  where the chain has an odd number of inverting stages.

Only shift is simulated. Capture through the functional logic is not.

The RTL is also run from unknown registers through both resets
(``make reset-x``, ``tests/reset_x/``). ``clk`` runs at 709 ps and
``cfg_phase`` toggles at every rising edge, as the pipe drives it. Both reset
pins are low from power-up for the minimum of 8 ``clk`` cycles and rise after
a falling edge. Every other input is idle, with the valids, ``scan_en`` and
``test_mode`` at 0 and the readies at 1. From then on for 200 cycles,
``in_ready``, ``out_valid``, the five AXI ready and valid outputs and
``scan_out`` are read twice a cycle and must never be X or Z. The run fails
at once if ``in_ready`` is known before the first edge, because the check
would then prove nothing. Data outputs are not checked there.

Flat timing
-----------

``make flat-timing`` times both levels as one design (``tests/flat_timing.tcl``
in OpenSTA): the top's final netlist and SPEF, and the slice's final netlist
with its SPEF read once under each of the four instance paths, with the
functional constraints of the top (``constraints/mau.sdc``), SS for setup and
FF for hold, one corner a session. ``make flat-timing-shift`` repeats both
corners with the scan shift constraints (``constraints/mau_shift.sdc``).
Each run fails unless:

* every file is present, every cell has a timing view, and at most 0.1% of
  the driving pins have no parasitics,
* every register and macro clock pin of both levels is reached by a
  propagated clock,
* at SS, ``clk`` reaches its sinks within 650 ps and ``cfg_clk`` within
  765 ps, with at most 120 ps of skew over the sinks of each,
* the worst path of each class between the levels (top to slice, slice to
  top, slice to slice) has no negative slack.

Paths inside a slice and inside the top are reported with their worst slack
and not judged here; the sign-off command judges each level alone. Each run
writes ``summary.txt``, ``clocks.rpt``, ``classes.rpt`` (the worst 20 paths
of each class), ``between_levels.rpt`` (the worst paths between the levels
in full) and ``crossings.rpt`` with ``crossing_paths.rpt`` (the worst path
through each slice port over all four instances). The results of each run
are recorded in the run records.
