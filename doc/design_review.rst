Design review
=============

The plan of the stage was reviewed before design work by reviewers who had
no part in it and were given only the requirements and the plan. They
worked concrete cases through it, recomputed its budgets and reported only
faults that they could show with a failing case. Rows 1 to 8 come from that
review. Rows 9 to 12, 17 and 18 come from a second review of the amended plan.
Rows 14 to 16 are architecture changes after RTL freeze, each made for the
run named in its row. The changed plan was reviewed once more in the same
way before the RTL, and rows 19 to 25 come from that review. Every fix is part of the Specification.

A row is closed when the run or check that covers it exists and passes.
Testbench runs are named as in the Verification document. Layout checks are
the scan shift simulation, flat timing at SS and FF, the placement slack of
edges 3, 6 and 8, and the static IR analysis of each level. A row whose testbench run passes on the RTL but whose layout check is not
run yet stays open. The figures are from the bench check of the sign-off
command on the RTL and from placement run P7.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A 4-entry dispatch queue whose credit is taken at acceptance and
       returned at dispatch, behind a registered ``in_ready``, admits 4
       headers every 5 cycles. The stage runs at 0.80 headers a cycle with
       no collision at all.
     - high
     - The queue holds both probes of a header and has 8 entries. Every
       buffer's credit loop is derived beside its depth (Specification,
       section Flow control).
     - ``back_to_back`` (1.0 headers a cycle with no collisions) and the
       ``headers_per_kcycle`` figure of ``workload``
     - closed: 1,000 headers a kilocycle in ``back_to_back``, 892 in ``workload``
   * - 2
     - Row and action sums wrap in 11 bits. With action_base 1,984,
       action_limit 2,047 and index 100 the sum 2,084 wraps to 36 and
       fetches another tenant's word without a forced miss.
     - high
     - Sums are formed in 12 bits and a carry forces a miss. Limits are
       offsets from the base, so the check runs beside the addition.
     - ``limits`` (directed cases at the top of both spaces, with the
       forced-miss counters read back)
     - closed: ``limits`` passes
   * - 3
     - With busy cleared at slot issue, the next command's staging writes
       land before the bank write 4 to 10 cycles later. A core reset between
       issue and the bank write drops the write after an OKAY response.
     - high
     - Staging is copied into a core-side slot data register at issue. The
       response comes when the memory write is done, or SLVERR when a core
       reset drops the slot.
     - ``slots`` (back-to-back commands with no wait) and ``reset_sweep``
       (a core reset in each cycle of a slot), each checked through lookups
     - closed: ``slots`` and ``reset_sweep`` pass
   * - 4
     - A header with both probes in slice 1 sends its second probe at the
       edge at which a following entry slot was to write slice 1. One of
       the two is lost, or the header sees the new entry.
     - medium
     - Slots pass the dispatch and fetch queues in order and write when
       their turn comes. The fixed edges hold only without collisions.
     - ``slots`` (a slot right after a colliding header to the same slice
       and to the same bank, with the header checked against the old
       contents)
     - closed: ``slots`` passes, and met both cases
   * - 5
     - With ``test_mode`` 1, a chain pattern puts 0 into the slice reset
       register, which clears every resettable slice flop in mid-shift.
     - high
     - In test mode every internal reset is driven from its pin.
     - scan shift simulation through every chain, on the netlist with the
       chains stitched
     - closed: the scan shift simulation shifts a pattern through all 4 slice and 16 top chains of the stitched netlists in test mode, and fails on a broken chain
   * - 6
     - ``cfg_rst_n`` falling just before the ``clk`` edge that copies a
       slot's command leaves part of the index cleared, and another tenant's
       action word is written.
     - medium
     - Only the synchronizers see a reset pin asynchronously. Every other
       flop is reset synchronously by its domain's synchronized reset.
     - ``reset_sweep`` (each reset alone and both together at each cycle
       of a slot's transfer between clocks, memory contents checked after)
     - closed: ``reset_sweep`` passes on the RTL and on the slices' netlists, and the sign-off crossings check passed on the final netlists of both levels (runs S3 and T2)
   * - 7
     - Counted from acceptance to hand-off the pipeline was 14 cycles, not
       13. The one-cycle ALU (16:1 operand mux, 32-bit prefix adder, result
       select) comes to about 940 ps at SS, so the spare cycle would be
       spent and the latency would reach 14 with no margin.
     - medium, high once the spare is used
     - Latency is counted to the hand-off edge. The ALU takes two stages,
       remap joins dispatch, the action remap drives the bank pins directly
       and the compare registers per-way match. This keeps 13 cycles with
       one spare.
     - ``latency_cycles`` figure of ``workload``, and placement slack of
       edges 3, 6 and 8
     - closed: latency 13 in ``workload``, and the top's placement meets setup on every path (+17.7 ps, run R3)
   * - 8
     - ``out_ready`` as a same-cycle enable of 2,048 head flops needs about
       170 clock-gate enables up to 440 um from the pin. With 334 ps left
       after the 355 ps input delay the best placement misses by about
       60 ps and the planned one by about 130 ps.
     - high
     - Two head registers per slice read through a 2:1 mux. ``out_ready``
       reaches only the copied select flops and the top's valid copy, and
       everything else loads a cycle later.
     - flat timing at SS and FF of the ``out_ready`` paths, and
       ``backpressure`` (``out_ready`` random in every cycle, output checked
       header by header)
     - open: ``backpressure`` passes on the RTL and the netlists, and flat hold at FF meets (+31 ps); flat setup at SS misses by 141.9 ps from the top's pin to the slices' select flops, and the slice alone by 49.6 ps at sign-off
   * - 9
     - The top's IR analysis with only its own cells and macros leaves out
       the four slices' current, 4 x (cells + 24 mW), which its grid carries
       to the slices' M5 pins. The top then passes 2.0% while a slice cell
       sees more than 3% in all.
     - high
     - The top analysis loads each slice's M5 supply pins with that slice's
       full power from its own run, which the sign-off command does by
       default for a hardened block. The limit is split as 2.0% at the top
       and 1.0% in the slice.
     - static IR analysis of the top with the slices' power, and of the
       slice
     - open: no IR analysis yet
   * - 10
     - With ``cfg_phase`` of unstated polarity the divider can start on the
       other ``clk`` edge. ``cfg_clk`` is then one ``clk`` cycle away from
       the fabric's config clock, and every 780 ps AXI budget is off by
       709 ps against the fabric.
     - high
     - ``cfg_phase`` is 1 in the ``clk`` cycle before each rising edge of
       the fabric's config clock, and ``cfg_clk`` rises on the edge where it
       was sampled 1. It has a 300 ps input budget against ``clk`` and 0 ps
       hold. The testbench drives the AXI side from its own fabric clock.
     - every testbench run, whose AXI side runs on the testbench's fabric
       clock, ``registers`` in particular, and flat timing at SS and FF of
       ``cfg_phase`` and the AXI ports
     - open: every run passes with the fabric clock. The divider register is clocked about 300 ps early, so an ordinary register now samples ``cfg_phase`` first. Flat timing at SS and FF has no miss on ``cfg_phase`` or the AXI ports, but other paths of the top still miss
   * - 11
     - A config reset cleared a config-side busy flag while a slot was still
       in flight. The next command could overwrite the slot data register
       before the bank write, or the old slot's completion could answer the
       new command.
     - high
     - The slot completes. Its busy flag is kept on the core side and
       cleared only by completion or a core reset, and a new command waits
       while it is set. The completion of a slot issued before the config
       reset gives no response.
     - ``reset_traffic`` (a config reset with a slot in flight, then a new
       command) and ``reset_sweep``
     - closed: ``reset_traffic`` and ``reset_sweep`` pass
   * - 12
     - If a core reset cleared key select and the seeds while the memories
       kept their contents, headers after the reset would build other keys
       and hashes and miss against every entry written before it.
     - medium
     - Key select and the seeds keep their values through either reset,
       like the memories. They must be written after power-up before the
       first header.
     - ``reset_traffic`` (lookups after each reset checked against the
       reference model, which keeps key select and seeds)
     - closed: ``reset_traffic`` passes
   * - 13
     - A slot whose memory write issued on the first edge of a core reset
       wrote the memory, but the reset cleared its completion, so it was
       answered SLVERR while lookups found the new value. Found by a seed
       sweep of ``reset_traffic`` (seed 25), which ``reset_sweep`` missed
       because it put entry slots only at even offsets from the reset.
     - medium
     - The write enables of the action banks and match macros are
       qualified with the core reset. Context, key select and seed slots,
       which write at edge 1, are held off the same way, so every kind of
       slot follows one rule: a write on an edge of the core reset does not
       happen and is answered SLVERR.
     - ``reset_sweep``, which now places entry, action and context slots at
       every offset from -6 to +6 cycles of the reset's first edge and checks
       memory against the answer
     - closed: ``reset_sweep`` fails on the RTL before the fix and passes
       after it
   * - 14
     - ``out_ready`` toggled select flops in all four slices in the cycle it
       arrived. Flat timing of run R3 missed by 141.9 ps from the pin to the
       slices' select flops, with about 145 ps of the top's share spent on
       up to 400 um of wire to slices 0 and 2, and the slice alone missed
       by 49.6 ps (run S3).
     - high
     - The head registers, the output mux and its select copies move into
       an output stage at the band's east end. Only the select copies, the
       valid bits and the free flops see ``out_ready``, within 50 um of its
       pin. The slices keep their FIFOs and pop on a registered free flop.
       The FIFO bypass goes, so the latency is 14.
     - flat timing at SS and FF of the ``out_ready``, ``out_free`` and
       edge 13 paths, ``backpressure``, and ``latency_cycles`` of
       ``workload``
     - open: flat timing of R8 and R9 meets on ``out_free`` (+91.24 ps SS) and fails on ``hdr_out_data`` (-24.00 ps SS); ``out_ready`` no longer reaches the slices, and the top misses on it by 33.2 ps (T3)
   * - 15
     - ``in_valid`` reached the enable of the slot data register's clock
       gate through the credit count in the cycle it arrived. The gate is
       clocked about 250 ps ahead of the registers, and run T2 missed by
       76.2 ps there.
     - high
     - The slot data register is loaded while a command waits and no slot
       is busy, from registered state only. No clock-gate enable on ``clk``
       depends on a port in the cycle it arrives.
     - sign-off timing of the top, and ``back_to_back_commands`` and
       ``reset_sweep`` for the slot data
     - open: the gate's miss is gone; ``in_valid`` into the slot registers misses by 33.8 ps at SS (T3); the bench runs pass (S5, T3)
   * - 16
     - ``cfg_clk`` came from a divider register, so in RTL it rose a delta
       after ``clk`` and config registers sampled core registers already
       updated. Counter reads differed by one cycle between RTL and the
       netlists, and the testbench read counters only while idle.
     - medium
     - ``cfg_clk`` comes from a clock gate on ``clk`` that passes every
       other pulse, enabled from the ``cfg_phase`` sample register. Both
       clocks then rise in the same simulation step.
     - counters read in traffic by the testbench on the RTL and both
       netlists, and the equivalence of the top with its control checks
     - closed: counters read in traffic pass on the RTL and both levels' netlists (bench and gatesim, S5 and T3)
   * - 17
     - The plan gave no minimum length for the resets. A core reset shorter
       than its synchronizer and registered reset, or too short for the
       config side to see it, leaves some flops out of reset or lets a
       ``COMMAND`` issue a slot that the reset then drops.
     - medium
     - Both resets must be held for at least 8 ``clk`` cycles, derived in
       the Specification, section Minimum lengths, and given in the
       Interface note, section Resets.
     - ``reset_traffic``, ``reset_sweep`` and ``test_mode``, whose resets
       are exactly 8 cycles long
     - closed: the three runs pass
   * - 18
     - The plan named CRC-32 without its bit order, reflection, start value
       or final inversion. The RTL and the reference model could agree on
       another CRC than the one the pipe's software computes.
     - medium
     - The Interface note, section Lookup and rewrite, gives the polynomial,
       the seed as start value, no reflection, no final inversion and key
       bit 95 first.
     - the reference model's CRC checked against a known answer computed
       independently, and every lookup of the testbench against the model
     - closed: the known answers pass in the bench (S5, T3)
   * - 19
     - A staging write taken while a command waits for issue changes the
       command: with ``out_ready`` held at 0 the slot cannot issue, the slot
       data register is loaded at every edge, and a ``STAGE0`` write of new
       data lands in the entry that the waiting command then writes.
     - high
     - Every AXI write waits from a ``COMMAND`` write until its response,
       as the RTL already did. Only the Interface note's text was wrong.
     - a staging write directly after ``COMMAND`` with ``out_ready`` held
       at 0, checked through a lookup
     - closed: the bench passes with the check (S5, T3)
   * - 20
     - The plan did not say how a core reset meets a command that waits for
       issue, or a slot that wrote just before the reset's first edge.
     - medium
     - A waiting command is dropped and answered SLVERR. A slot that wrote
       before the reset is answered OKAY, because the core keeps the slot's
       error flag through the reset (Interface note, Commands).
     - ``reset_sweep`` (resets at each cycle after the ``COMMAND`` and at
       every offset of the slot's write)
     - closed: ``reset_sweep`` passes (S5, T3)
   * - 21
     - The rule that no clock-gate enable depends on a port contradicted
       the rule that every register group with a load enable has a gate
       (the select copies would gate on ``out_ready``), the AXI gates and
       the test enables.
     - medium
     - The rule covers functional enables on ``clk``. The flops that see
       ``out_ready`` hold through a mux, and the AXI and test enables are
       named as exceptions.
     - sign-off timing of both levels, and the list of clock-gate enables
       in the RTL
     - closed: no clock-gate enable is among the setup misses of either level (S5, T3)
   * - 22
     - A ``cfg_clk`` made with edges 1, 2 and 5 in scan shift would time
       the config flops at twice their real period, since the gate passes
       every pulse there.
     - low
     - Only the functional constraints create ``cfg_clk``; in shift the
       config flops are timed on ``clk``.
     - the sign-off command's clock and timing checks in the shift mode
     - closed: the shift mode's clock and timing checks pass at both levels (S5, T3)
   * - 23
     - The slice pin counts were stale: 921 north pins with ``out_free``,
       512 on the east edge, on the 172.96 um outline.
     - low
     - The Specification's Pins section is corrected.
     - the floorplan check of pin sides
     - closed: text corrected
   * - 24
     - With the heads out of the slice, its utilization falls below 63% on
       the frozen outline (about 61.6% by the plan's own figures).
     - low
     - The die keeps its frozen outline. The flow sizes the slice's core
       at 63% of its cells, taps and macros, so the slice came out 2.16 um
       lower (172.96 x 198.72 um, 34,371 um2), within the frozen area, and
       the band is 4.32 um taller. The floorplan check allows 63% within 2
       points and reports the measured utilization.
     - the floorplan check's utilization
     - closed: 64.4% in run R8
   * - 25
     - A reset of the 4,108 head flops would cost about 4,108 AND gates and
       open the head gates in reset, with no function, since
       ``out_header`` has no meaning while ``out_valid`` is 0.
     - low
     - Only V0, V1, ``sel`` and F are reset. The heads have none.
     - the four-state reset simulation (``out_valid`` known and 0 in reset)
     - closed: the four-state reset run passes in CI
