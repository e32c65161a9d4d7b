R11: V0 enclosure repair, header wires over the slices, top clock gates and bumps
=================================================================================

R11 rebuilds both levels from the RTL of release 1.0. The slice gets one
new stage, the V0 enclosure repair, and is otherwise built as in R8. The
top is rebuilt on the repaired slice, with copies of its widely spread
clock gates and a new bump pattern. Two attempts at the top's header wires
were dropped. Whole sign-off runs: S7 and S8 (slice), T5 (top).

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

Every gated tree now takes at most 138 ps, but the register tree still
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
