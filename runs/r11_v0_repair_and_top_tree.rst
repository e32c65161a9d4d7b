R11: V0 enclosure repair, header wires over the slices, top clock gates and bumps
=================================================================================

R11 rebuilds both levels from the RTL of release 1.0. The slice gets one
new stage, the V0 enclosure repair, and is otherwise built as in R8. The
top is rebuilt on the repaired slice with a new bump pattern. Three
attempts at the top's header wires were dropped, and copies of its widely
spread clock gates were built, signed off in run T5 and then taken back,
since the equivalence step could not pair them. Whole sign-off runs: S7
and S8 (slice), T5 (top, with the copies).

Slice: the V0 enclosure repair
------------------------------

Cause. The rule ``V0.M1.AUX.3`` wants each V0 cut flush with M1 on at
least one side, and the cells are drawn that way. Read on a drawn case,
the kit's deck marks a cut only when merged M1 covers all four of its
sides. The slice opens M1 to the router for its macro pin channels, and
in three places the router laid M1 (a jumper or a via's M1 enclosure)
against a cell's pin on both sides of a cut, which closed it in.

Fix. A stage after the routed repair (``flow/v0_spots.py``,
``flow/v0_repair.tcl``) streams the layout with the cells' layouts, lists
every cell V0 cut that merged M1 covers beyond all four sides, puts an M1
blockage 36 nm past each side of each listed cut (27 nm above and below),
removes the wires of the nets of the cells there and routes them again,
and removes the blockages. On R8's routed slice the list held exactly the
three places that runs S5, S6 and T3 had marked:

.. code-block:: text

   12.4470 94.0950
   65.0940 81.1360
   162.2430 27.6750
   # 3 closed cuts

The stage rerouted 14 nets; the router ended with 0 violations, and the
list from the final layout is empty (``build/mau_slice/6_final_v0.txt``).
The top's own cells list no cut, before or after. Listing the slice takes
about 3 minutes and the top about 8.

Result. The slice's whole run S7 (``signoff run signoff/mau_slice.toml
-j 6 --record``) found nothing under the rule in its 72 windows, and failed
drc only on the pending row, which was then removed:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2183 s
         fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row mau_slice:drc:rule/V0.M1.AUX.3: remove the row

All other checks of S7 passed, with setup +10.3 ps and hold +5.5 ps, as in
S6. S8 is the whole run after the row's removal (below).

Top: header wires over the slices (dropped)
-------------------------------------------

Cause. The top's own sign-off missed setup on ``in_header`` into slices 1
and 3 (-35.7 ps, T4). The wire from the west strip's buffer to the buffer
in the channel runs 170 um on M6 over slice 0 or 2. In the sign-off
extraction of R10 it had 2.03 kOhm and 46 fF, of which 38 fF was coupling
to its two neighbours, header wires at the least spacing.

Attempt 1. A rule of double spacing on the 2,049 nets whose pins lie on
both sides of a slice, set before global routing: the global router had not
ended after 16 minutes (about a minute without it), and the run was
stopped.

Attempt 2. The same rule set after global routing, for the detailed router
alone: the router fitted the wider nets into guides made for the narrow
ones by stepping between M6 and M7 all across the slice (32 segments for
one net), and the flow's setup after the routed repair fell to -116.0 ps.

Attempt 3. The rule after global routing, with the global router shown
only half of M6's tracks over each slice, so that it would spread the
nets: the wires were straight and their coupling fell to about 5 fF, but
some nets found room only on M2 along the die's north edge, at about 30
Ohm/um in the sign-off extraction (5.15 kOhm for one 173 um segment). The
sign-off slack check read -113.5 ps on ``in_header``, against -35.7 ps in
R10.

All three were taken back; ``flow/route.tcl`` is as in R10.

Top: clock gate copies
----------------------

Cause. Rebuilt on the repaired slice, whose timing views differ from R8's
only on the 14 rerouted nets, the top's placement came out different and
its register tree with it: 359.9 to 404.2 ps below its root, against
292.7 to 319.7 ps in R10, and the top's registers at 710.1 ps, not 636.0
ps. Two gated trees set that insertion: the head registers of slice 0's
output lie in two columns 188 um apart, one beside the slice's pins and
one at the output pins, and each of their two clock gates drove one tree
over both columns (243 and 285 ps).

Fix. Before the gated trees are built, each clock gate whose registers
spread over ``clock_gate_span`` (100 um) gets a copy for each part of them,
with the gate's own clock, enable and test enable, placed among the part's
registers; the parts come from halving the longer side at the median
(``flow/cts.tcl``). The config clock gate, which makes ``cfg_clk``, stays
whole. The tree stage reported:

.. code-block:: text

   clock gates: 53 copies
   clock branch: taps at 312.9 ps, slice insertion 236.8 ps, top registers at 688.5 ps after 0 delay buffers

Every gated tree then took at most 138 ps, but the register tree still
takes 337.6 to 376.4 ps. A span of 40 um (179 copies, gated trees at most
93 ps) gave 351.7 to 376.4 ps and 694.9 ps, so the gated trees no longer
set the insertion. An estimate of the placed tree puts the top's
registers at 688 to 733 ps in every 100 um square of the die, so the tree
is balanced to its longest reach from the root at the band's centre to the
die's corners; what made it deeper than R10's was not found in this run.

Top: bump pattern
-----------------

Cause. With rows of one rail only, alternating, one rail always ended a
row pitch (43.2 um) short of the north or south edge, and T4's VDD drop
was worst 56.7 um past its last row, by the north edge.

Fix. Along each row the rails now alternate from one M9 pair to the next,
and each pair alternates from row to row (``signoff/bumps.py``), so that
each rail has bumps in every row, the outer rows included, on every other
pair. The number of bumps of each rail (63) is unchanged.

Slice sign-off
--------------

S8 is the slice's whole run after the pending row was removed
(``signoff run signoff/mau_slice.toml -j 6 --record``, 39 minutes on
this machine), on the same layout as S7:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1929 s
   ...
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mau_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +10.3 ps, hold +5.5 ps, power 53.8 mW, as in S7. The deck still draws
72 of the slice's 360 windows; the list of closed cuts covers the whole
slice.

The release bars, in a run of their own (``signoff run
signoff/mau_slice.toml -j 6 --release``, about 55 minutes beside the top's
run), pass too, with the record compared against S8's figures:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mau_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Flat timing of R11
------------------

``make flat-timing`` on R11's final layouts fails four checks at SS and
one at FF, where R10 passed all (``runs/flat_timing_r10.rst``). For the
comparison the top was also built without the clock gate copies, in a
checkout of its own, and timed at SS:

.. list-table::
   :header-rows: 1

   * - SS, flat
     - R10
     - R11
     - R11 without gate copies
   * - ``clk`` insertion (limit 650 ps)
     - 624.2 ps
     - 677.7 ps
     - 697.5 ps
   * - ``clk`` skew (limit 120 ps)
     - 104.4 ps
     - 159.4 ps
     - 179.4 ps
   * - Setup, top to slice
     - +7.01 ps
     - -1.55 ps
     - -33.11 ps
   * - Setup, slice to top
     - +5.31 ps
     - -53.99 ps
     - -64.65 ps
   * - Setup, top to top (reported only)
     - 
     - -44.39 ps
     - -122.36 ps

At FF, R11 reads ``clk`` insertion 458.0 ps and skew 84.4 ps, and hold from
top to slice -12.17 ps (``in_header[319]`` into ``u_slice0/west[319]``);
every other check passes. The copies are kept. Each miss comes from the
top's register tree, whose insertion R11 did not bring back to R10's.

Taken back. The equivalence step of the tests (``make equivalence``) on
the top's final netlist with the copies ended inconclusive, where the
sign-off command's own equivalence check of T5 passed:

.. code-block:: text

   diagnosis: registers without partner (clock gates): candidate u_dispatch.u_queue.g_entry[3].u_clock_gate.u_icg_part1, ... and 49 more
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 730 s

A check that does not decide fails, so the copies were taken out of
``flow/cts.tcl`` again (commit ``c6cf3fc``). The landed top is the one
built without them, with its registers at 710.1 ps.

Top sign-off: T5
----------------

T5 is the top's whole run (``signoff run signoff/mau.toml -j 8
--record``, about 2 hours 15 minutes, beside the slice's runs) on R11 with the
clock gate copies (commit ``6b703e7``). Its pending rows were read when it
started, before the rows for the slice's drc rule and for levels were
removed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 2958 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axi_araddr[6]
   OPEN  slack        35 of 36 items passed, 2959 s
         fail setup/func/SS: -0.099302 ns (at least 0), in_header[566] to u_slice1/hdr_in_data[54]; 1289 of 25719 endpoints miss, by 44.62 ns in all
   FAIL  drc          3 of 4 items passed, 4502 s
         fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row mau:drc:rule/V0.M1.AUX.3: remove the row
   OPEN  ir           0 of 2 items passed, 7325 s
         fail drop/VDD: 2.4417 % (at most 2), 17.1 mV at clkbuf_leaf_53_clock_register_root24522 (377.082, 74.79)
         fail drop/VSS: 2.3507 % (at most 2), 16.5 mV at clkbuf_leaf_53_clock_register_root24522 (377.082, 74.52)
   FAIL  levels       1 of 2 items passed, 0 s
         fail pending/*: nothing fails under the pending row mau:levels: remove the row
   SIGNOFF FAIL mau (not signed off): 24 passed; failed: drc, electrical, levels; open: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

The top's drc found no violation in its 472 windows, and levels read the
slice's PASS; both fail only on the stale rows. Hold +5.9 ps, port skew
26.7 ps (within the bar), power 302.6 mW. The electrical miss is new: in
this layout a repair gate (``remap20949``) hangs on the port net of
``s_axi_araddr[6]`` beside its buffer; the landed layout, without the
copies, has only the buffer there, but no whole run has read it. T5's
figures are in ``runs/signoff.csv``, so the record check of the next
whole run compares against them.

The IR drop's worst point moved from the north edge (T4) to a clock leaf
buffer among the head registers in the east strip, where both rails now
peak (``doc/images/ir_map.png``). VDD went from 2.50% to 2.44% and VSS
from 2.20% to 2.35%; the placement changed as well, so the part that the
bump pattern took is not separated from it.

Open after R11: the top's register tree, setup, IR drop and the
electrical check; a whole run of the landed top; flat timing in scan
shift, which was not run on R11.
