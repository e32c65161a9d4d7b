Integration notes
=================

The stage is delivered as one hard block, ``mau``, which contains four
placements of the hardened partition ``mau_slice``. It is placed 48 times on
the die, once for each stage of the four pipes. Every placement is the same
block with the same views. These notes cover what chip integration needs
beyond the Interface note, which gives the ports, formats, registers and
budgets.

Views
-----

The Makefile builds every view from the block's final databases.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The top merged with the four slices and the kit's cells and macros.
   * - LEF
     - Abstract of ``mau``, with its outline, pins, routing obstructions on
       M1 to M7 and its supply pins on M9.
   * - Liberty
     - One timing model per corner, SS (0.63 V, 100 C), FF (0.77 V, 0 C)
       and TT, each written in a session with that corner alone.
   * - Netlist
     - Verilog of ``mau`` with the ``mau_slice`` netlist as a module of its
       own, instantiated four times.
   * - SPEF
     - Parasitics per corner of the top and of the slice, read for each
       slice instance at its instance path.
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes.

The Liberty models are written from constraints that drive the clock port
with no cell, because a driving cell there would be counted into every arc.
The macros have a typical-only timing model, so every arc through a macro
rests on an estimate. The views are for placement and chip timing. Timing
that crosses between the slices and the top is judged flat, with the SPEF of
both levels, and not through the slice's Liberty model.

Clocks and resets
-----------------

* ``clk`` connects at the south-west corner, where the pipe's clock spine
  ends. The block's insertion delay is at most 650 ps for ``clk`` and 765 ps
  for the config clock, which the chip tree balances against the other
  stages of the pipe. Inside, a trunk of placed inverters runs up the west
  strip and along the band to one tap inverter beside each slice's clock
  pin, mid-way along the slice's band-side edge, and the top's own
  registers hang on regional roots fed from the trunk's centre
  (Specification, section Clock tree). Flat timing of the current layout
  (runs R11 and R13c) at SS measures 605.8 ps of insertion for ``clk`` and
  556.5 ps for the config clock, with 121.9 ps and 12.6 ps of skew; the
  ``clk`` skew is 1.9 ps over the 120 ps that the chip tree is promised,
  between two of the top's own regions, and is open (run record R13). At
  FF the insertions are 418.6 ps and 382.9 ps. Release 1.0 (runs
  R8 and R10) measured 624.2 ps and 104.4 ps for ``clk`` at SS.
* ``cfg_phase`` is driven by the pipe on ``clk``. It is 1 in the ``clk``
  cycle before each rising edge of the fabric's config clock, so it toggles
  at every ``clk`` edge. It arrives within 300 ps of the ``clk`` edge and
  is held 0 ps after it. Every stage of a pipe must get the same phase.
  The block's internal config clock is then in phase with the fabric's
  config clock (Specification, section Clocks).
* The AXI4-Lite port is driven from the fabric's config clock, at half the
  ``clk`` rate, and its 780 ps budgets hold against that clock.
* ``rst_n`` and ``cfg_rst_n`` are asynchronous, active low and independent,
  and may be asserted and released in either order. Each must be held low
  for at least 8 ``clk`` cycles with ``clk`` running and ``cfg_phase``
  toggling. Their release is synchronized inside the block, and the
  Interface note, section Resets, gives the edge at which the core takes its
  first header.
* ``test_mode`` is static. It is 0 in function. In test it is 1, which
  holds the config clock gate open, so the config flops shift on every
  ``clk`` pulse, and drives every internal reset from its pin. It is
  changed only while both resets are held.
* ``scan_en`` selects shift at 250 MHz (4 ns on ``clk``) over 16 chains,
  ``scan_in`` and ``scan_out`` bit k for chain k.

Port budgets
------------

The top port budgets are in the Interface note, section Port budgets. They
count from the mean clock arrival at the block's registers, and every hold
budget is 0 ps. The neighbour stages and the wiring between them must fit
in the external delays of that table, 300 ps for the header in each
direction and 355 ps for each ready signal, counted from the ``clk`` edge.

The header pins face the neighbour stages, header in on the west edge and
header out on the east edge. The AXI port is on the south edge under the
channel between slices 0 and 1, and the test pins are on the west edge
beside the band.

Power
-----

* The block's supply pins are its M9 straps. The M8 and M9 mesh carries
  power only and is fed from bumps, which the block's IR analysis takes as
  ideal sources.
* The block draws its static drop budget of 3% per rail as 2.0% in the top
  and 1.0% in the slices. Any drop above the M9 feed points is the chip's
  own.
* The block uses M1 to M7 for its own signals and M8 and M9 for its mesh,
  so chip signals do not route over it.
* The IR figures assume the bump pattern of the Specification, section
  Power: 16 um pads centred on M9 straps of their rail, in rows 43.2 um
  apart; along a row the rails alternate from one M9 pair to the next, and
  each pair alternates from row to row, so that each rail has a bump in
  every row on every other pair, 86.4 um apart along a strap and along a
  row. The sign-off configuration lists every feed point. A chip that
  feeds the block more sparsely must rerun the analysis.
* The M9 pairs are centred across the core, about 20 um from the west and
  east edges, and the bump rows on the die's height, 13.5 um from the south
  and north edges. Both rails have bumps in the outer rows; VDD takes the
  westmost pair in the southmost row.
* With that pattern the top's run T8 measured 2.76% on VDD and 2.67% on
  VSS at TT, over its 2.0% share, both worst at hold buffers at the header
  inputs in the west strip (T5, before R12's hold repair on ``in_header``,
  read 2.44% and 2.35% at a clock buffer in the east strip). Each slice's
  own drop was 0.375% (run S8). The map is ``doc/images/ir_map.png``.
* Macro powers in the block's analysis are estimates (3 mW per
  ``fakeram_256x128``, 5 mW per ``fakeram7_256x256``, 1 mW per
  ``fakeregfile_64x64``).

Slice hand-off
--------------

``mau_slice`` is hardened once and is placed four times inside ``mau``,
slices 0 and 1 at R0 and slices 2 and 3 mirrored about the x axis. Its GDS,
LEF, Liberty per corner and netlist come with the block. All four instances
use one set of port budgets (Interface, section Port budgets), so one
hardened slice serves every instance. The slice routes on M1 to M5, and its
supply pins are its M5 straps, which the top grid joins with M6 and M7.

Hand-off views
--------------

``make handoff`` writes each level's GDS, LEF, Liberty at SS, FF and TT,
final netlist, SPEF and constraints into ``build/handoff/LEVEL``, with a
SHA-256 manifest that names the commit, the run and the stage. The function
and scan shift SDCs load on their own, in a timing session that has only
the level's folder and the kit's Liberty. In the repository the port
budgets refer to the register nearest the mean clock arrival, which the
sign-off command's SDC procs find at each run. The hand-off copies of the
budget files, and of the top's view SDC for ``cfg_clk``, name that register's
clock pin instead, found on the final layout at SS, FF and TT together as
the register whose largest distance from the mean over the three corners is
the smallest (``flow/handoff_sdc.tcl``). Each copy states its pin in its
first lines.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Reference pin
     - Clock arrival at SS, FF, TT
   * - ``mau_slice``
     - ``clk``
     - ``u_out_buffer.g_entry[3].data[262]$_DFF_P_/CLK``
     - 249.2, 159.9, 192.3 ps
   * - ``mau``
     - ``clk``
     - ``u_dispatch.u_queue.g_entry[3].entry_data[109]$_DFF_P_/CLK``
     - 477.5, 326.9, 380.0 ps
   * - ``mau``
     - ``cfg_clk``
     - ``u_config.g_stage[6].stage_data[30]$_DFF_P_/CLK``
     - 475.3, 334.1, 384.6 ps

The pins are those of the final layouts of R11 (slice) and R13c (top). The
scan shift SDC takes the function mode's pin. Found by the same rule in
scan shift, the top's register would be ``u_config.g_stage[0].stage_data[21]$_DFF_P_``,
clocked 3.6 ps (SS) to 9.3 ps (FF) later, so the top's shift budgets in the
hand-off stand up to 9.3 ps from those that sign-off times. The slice picks
the same register in both modes.

Programming after power-up
--------------------------

No reset changes key select, the hash seeds or any memory, and their
contents at power-up are unknown. Software must therefore write them before
the first header, in this order:

1. Hold ``rst_n`` and ``cfg_rst_n`` low for at least 8 ``clk`` cycles, with
   ``clk`` running, ``cfg_phase`` toggling and ``test_mode`` 0, and release
   them.
2. Read ``STATUS`` until bit 1 is 0, then check ``ID``.
3. Write key select (target 0) and the hash seeds (target 1).
4. Write the context row of every tenant of both tables (targets 2 and 3),
   with ``enable`` 0 for an unused tenant.
5. Write every entry of every way and row (target 4), with the valid bit 0
   where no entry is wanted, because a stale valid bit can hit.
6. Write the action words that the entries name (target 5).
7. Send headers.

Each command is written as its staging words and then ``COMMAND``. A
``COMMAND`` write waits while the previous command is busy, and every write
waits until the response of a command before it, so software can issue commands
back to back and count the write responses. Later updates
can be made while headers flow, because each write slot takes the place of
one header and keeps the order of the header stream.
