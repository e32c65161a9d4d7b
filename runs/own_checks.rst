Own checks seen failing
=======================

Each check that the project writes was run once on a bad input and failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Floorplan check (``make check-floorplan``)
     - slice macro 0 turned from MY to R0 in a copy of the placed database
     - 7 passed, 2 failed (keep-outs, macro orientation), exit 1
   * - Floorplan check
     - the slice's ``out_ready`` pin moved to the north edge while the check
       still expected it on the east edge
     - ``FAIL pin_sides: 1939 pins by edge, 1 misplaced {out_ready not on right}``
   * - Flow check (``tests/check_flow.tcl``)
     - placement P7 with its negative setup slack not yet listed in
       ``signoff/pending``
     - ``FAIL setup: ... not listed in signoff/pending``, exit 1 at both levels
   * - Equivalence (``make equivalence``)
     - a copy of each level's netlist with one AND2 changed to OR2, and a
       slice copy with one scan flop's SE tied to 1
     - not equivalent, exit 1 for each
   * - Final-layout check (``make check-final``), SLVT share
     - a copy of the finished slice with cells swapped to SLVT masters by a
       script (``tests/cases/final_slvt_swap.tcl``), once to 30% of the cells
       and once to 30% of the cell area
     - ``FAIL slvt_share: SLVT 23023 of 76742 cells (30.0%) ...`` and
       ``FAIL slvt_share: ... 3661.5 of 12204.5 um2 (30.0%), at most 25%``
   * - Final-layout check, routing layers
     - a copy with a 2 um signal wire added one layer above the level's top
       (``tests/cases/final_wire_layer.tcl``), slice and top
     - ``FAIL routing_layers: ... highest M6, limit M5, 1 nets above it``
       (slice), ``highest M8, limit M7`` (top)
   * - Final-layout check, placement
     - a copy with one cell unplaced and one macro unfixed
       (``tests/cases/final_unplaced.tcl``)
     - ``FAIL placed: 326411 instances, 1 unplaced`` and
       ``FAIL macros_fixed: 8 macros, 1 not fixed``
   * - Final-layout check, clock arrivals
     - the slice's database with no parasitics file
     - ``FAIL clock_arrival: no parasitics at .../none.spef``
   * - Flat timing (``make flat-timing``), inputs
     - the slice's SPEF missing
     - ``FAIL inputs: missing or empty: .../mau_slice/6_route.spef``, every
       check failed
   * - Flat timing, link
     - one top BUFx2 renamed to a cell that no library has
     - ``FAIL link: ... 1 without a timing view``
   * - Flat timing, parasitics
     - the slice's SPEF cut at 64% of its nets
     - ``FAIL parasitics: 113428 of 367631 driving pins without parasitics
       (30.854%, limit 0.1%)``
   * - Flat timing, constraints
     - an SDC that sources a missing file
     - ``FAIL constraints: ... couldn't read file``
   * - Flat timing, clock sinks
     - one slice clock leaf buffer deleted
     - ``FAIL clock_sinks: 128 of 72045 ... have no propagated rising clock``
   * - Flat timing, insertion and skew of both clocks
     - one slice and one ``cfg_clk`` leaf buffer swapped to HB4xp67
     - clk skew 86.9 to 261.5 ps, cfg_clk skew 14.8 to 180.8 ps, insertion
       1020.4 and 1302.3 ps, each a FAIL
   * - Flat timing, empty path class
     - an SDC with false paths from the slices to the top
     - ``FAIL setup_slice_to_top: no timed path found``
   * - Flat timing, inputs unchanged
     - the slice netlist touched during the run
     - ``FAIL unchanged: changed during the run: .../mau_slice/6_route.v``
   * - Flat timing, setup and hold between levels
     - the routed databases of 00:36 and 00:45 (top tree over all sinks)
     - setup top to slice -78.52 ps and slice to top -134.76 ps at SS, hold
       top to slice -12.27 ps at FF, each a FAIL
   * - Flow check, pending figure
     - the slice's final setup row in ``signoff/pending`` set to -2.0 ps,
       against the measured -2.8 ps
     - ``FAIL setup: worst setup slack -2.8 ps after final at SS, worse than
       the -2.0 ps that signoff/pending lists``, exit 1 (the check of
       ``f01e659`` printed PENDING and passed)
   * - Flow check, pending row
     - the same row with no figure at its start
     - ``FAIL setup: ... the row flow_mau_slice_final_setup does not open with
       a figure in ps``
   * - Flow check, hold at FF
     - the slice's final database with a hold uncertainty of 40 ps added to
       a scratch copy of its SDC
     - ``FAIL hold_ff: worst hold slack -21.9 ps after final at FF, not
       listed in signoff/pending``
   * - Flow check, router violations of the last routing stage
     - a copy of the slice's V0 repair log that ends on ``Number of
       violations = 3``
     - ``FAIL drc: 3 router violations in 6_v0.log``; the check of
       ``f01e659`` read the routed repair's log and passed
   * - Scan items on the final databases (``make check-scan``)
     - a copy of each level's final database with one scan flop's and one
       clock gate's ``SE`` left open (``tests/cases/final_cut_scan_enable.tcl``)
     - ``FAIL scan_enable: 1 SE pins not driven from scan_en`` and ``FAIL
       gate_enable: ... 1 with SE from neither scan_en nor ... test_mode``,
       exit 1 at both levels
   * - Scan shift of the final netlists (``make scan-shift``)
     - a copy of the slice's final netlist with one flop's ``SI`` tied to 0
     - the trace stops: ``net constant 1'b0 is driven by nothing``, exit 1
   * - Stage inputs
     - a hold-only change in a scratch copy: the action inputs' ``-min``
       budget in the slice's budget file set to 0, stamps recomputed with
       the databases held (``make -o``)
     - with the stage inputs of ``f01e659`` no stamp changed from floorplan to
       final; now all six change, so every stage that reads the SDC reruns
   * - Hand-off check (``tests/check_handoff.tcl``)
     - a hand-off folder of each level made the old way, with the budget
       file that sources the sign-off command's SDC procs by their install
       path
     - ``FAIL paths: ... mau_budgets.sdc:17:source /opt/signoff/sdc.tcl`` and
       ``FAIL signoff: ... at_mean_arrival``, exit 1
   * - Hand-off check
     - a copy of the sign-off procs under the folder; a ``source`` line with
       ``..``; an SDC naming a port that does not exist; a reference pin that
       does not exist; no Liberty files
     - ``FAIL signoff``, ``FAIL paths``, ``FAIL sdc: ... port 'no_such_port'
       not found``, ``FAIL sdc: ... there is no pin``, ``FAIL inputs``, each
       exit 1
   * - Hand-off SDC generation (``flow/handoff_sdc.tcl``)
     - a missing TT library; the clock tree flag cleared; the reference line
       twice; the source line twice or in another file; a changed reference
       line; a comment naming the sign-off folder left in
     - each stops with its own message, exit 1, and writes no file
