R12: regional clock roots at the top, clock gate copies kept, port buffers
==========================================================================

R12 rebuilds the top on R11's placement and slice. The slice is unchanged:
its stages reran where a script changed and came out byte for byte the
same, which the new content stamps of the layout stages (``flow/layout.mk``)
now detect, so nothing after them reran. The top gets three changes: the
clock gate copies of R11 come back, now that the equivalence step merges
them before its proof; its register tree is split into regional roots; and
the flow keeps a buffer on every input port. A change to the flow's hold
budgets at two ports was tried with the wrong sign first (R12b, dropped).

Top: the register tree
----------------------

Cause. R11's tree from one root at the centroid of the top's registers
(the band, the west strip and both ends of the east strip, up to about 500
um from the center) took 9 to 12 levels, balanced to its farthest reach.
Read on R11's tree stage, a path from the root to an east strip register
went east 150 um and back west, because the builder balanced the near
branches against the far ones by detours, and the head registers' gates
each drove one tree over two columns 188 um apart. The top's registers came
at 710.1 ps against a target of 549.7 ps (taps at 312.9 ps plus the slice's
mean insertion of 236.8 ps).

Fix (``flow/cts.tcl``, ``clock_region_span`` in ``flow/mau.tcl``). The
register root's sinks are grouped by 150 um squares of the die, and each
group gets a root of its own at its centroid. The roots are fed from the
center by buffers every 100 um along the band and then along the strip,
and feeds that share a stretch share their buffers. The long feeds start at
a third inverter at the center on the trunk's last stage, since a branch
buffer driving seven long wires had a slew of 81 ps, and the roots near the
center hang on the branch. Each region's tree is built on its own, and
each region is padded to the target on its own. The clock gate copies of
R11 are built first (``clock_gate_span`` 100 um), since without them the
head registers' region came out at 711.7 ps.

The tree stage on R11's placement, in the order the fix was built:

.. list-table::
   :header-rows: 1

   * - Variant
     - Band regions
     - East strip, south and north
     - Top's registers (mean)
   * - R11, one root (with copies)
     - 
     - 
     - 688.5 ps
   * - Regions by median halving, 25 roots
     - 503.8-559.9 ps
     - 715.5, 725.2 ps
     - 616.6 ps
   * - Squares of 150 um, 9 roots, feeds from the branch
     - 536.4-552.3 ps
     - 644.3, 628.2 ps
     - 585.1 ps
   * - Long feeds from the south center inverter
     - 547.1-568.7 ps
     - 620.0, 601.6 ps
     - 582.0 ps (taps 21.6 ps later)
   * - Long feeds from a third center inverter (kept)
     - 547.2-558.7 ps
     - 629.3, 613.3 ps
     - 583.0 ps
   * - The same without clock gate copies
     - 539.5-563.1 ps
     - 711.7, 620.5 ps
     - 578.0 ps

Halving at the median split a few far registers into regions of one to
three sinks, 25 roots in all, and one branch buffer drove 25 feeds (slew
111 ps). Feeding from the south center inverter made the south taps late.

Result (R12a, routed): flat timing at SS (``make flat-timing-ss``):

.. code-block:: text

   PASS insertion_clk: 603.4 ps at u_out_stage.g_head[0].data1[183]$_DFF_P_/CLK, limit 650, over 72211 sinks
   PASS skew_clk: 119.9 ps, from 483.5 at u_dispatch.probe_tenant[19]$_DFF_P_/CLK to 603.4 at u_out_stage.g_head[0].data1[183]$_DFF_P_/CLK, limit 120
   PASS setup_top_to_slice: worst 3.07 ps, in_header[876] -> u_slice1/west[364]$_DFF_P_/D
   PASS setup_slice_to_top: worst 4.68 ps, u_slice0/key_select[21]$_DFF_P_/QN -> u_lookup.key_container[5][19]$_DFF_P_/D
   INFO setup_top_to_top: worst 0.02 ps, in_valid -> slot_acknowledge$_DFFE_PP_/D

and at FF hold from top to slice +6.96 ps, slice to top +33.86 ps. Both
runs failed the check ``unchanged`` only, because the build's file dates
were set during them when the content stamps were first written. R11's
figures were 697.5 ps, 179.4 ps, -33.11 ps and -64.65 ps.

The sign-off command's slack check on R12a (``signoff run signoff/mau.toml
--only slack -j 6``):

.. code-block:: text

   fail output_setup/func/SS: -0.009822 ns (at least 0), u_out_stage.ready_select[40]$_DFF_P_/QN to out_header[1297]; 31 of 2111 endpoints miss, by 0.1079 ns in all
   fail hold/func/TT: -0.003173 ns (at least 0), out_ready to u_out_stage.ready_valid1$_DFF_P_/D; 1 of 25711 endpoints miss, by 0.003173 ns in all
   fail hold/func/FF: -0.011695 ns (at least 0), in_header[151] to u_slice0/hdr_in_data[151]; 1069 of 25711 endpoints miss, by 5.492 ns in all
   fail hold/shift/FF: -0.009908 ns (at least 0), in_header[151] to u_slice0/hdr_in_data[151]; 984 of 25707 endpoints miss, by 3.641 ns in all
   fail setup/func/SS: -0.010546 ns (at least 0), u_slice0/key_cand[56] to u_lookup.key_container[1][24]$_DFF_P_/D; 34 of 25719 endpoints miss, by 0.1273 ns in all

Setup went from -99.3 ps on 1,289 endpoints (T5) to -10.5 ps on 34. The
setup on ``in_header`` into the slices is now met (+2.3 ps at worst, into
slices 1 and 3), and hold at FF is missed on the same port into slices 0
and 2 (every one of the 1,045 failing endpoints has at least 72 ps of
setup).

Top: port hold budgets in the flow
----------------------------------

Cause. The port budgets count from one reference register, the one nearest
the mean clock arrival. Sign-off chooses it for each corner in a run of its
own (R12a: ``u_fetch.act_word0[211]`` at SS, ``u_lookup.lookup_key1[63]``
at FF and TT), the flow for both corners of its repair together. With the
top's registers now in regions whose arrivals differ by up to 80 ps, the
two choices differ, and the flow met the hold that sign-off missed.

Attempt (R12b, dropped). ``constraints/mau_flow.sdc`` raised the minimum
input delay of ``in_header`` to 25 ps and of ``out_ready`` to 15 ps. That
has the wrong sign: a later minimum arrival makes hold easier, and the flow
padded less. Sign-off's slack check read hold -25.2 ps at FF (1,154
endpoints), -13.0 ps at TT, setup -37.7 ps and output setup -19.9 ps; flat
timing failed skew (122.3 ps), slice to top setup (-25.70 ps) and hold
from top to slice at FF (-7.25 ps).

Fix (R12c). The minimum input delays are set below the budget instead:
-25 ps for ``in_header`` and -10 ps for ``out_ready``, in the flow's
constraints only. Sign-off's checks of slack and electrical on R12c
(``--only slack,electrical -j 6``, 25 minutes):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1520 s
   FAIL  slack        30 of 36 items passed, 1520 s
         fail output_setup/func/SS: -0.002803 ns (at least 0), u_out_stage.ready_select[39]$_DFF_P_/QN to out_header[1265]; 7 of 2111 endpoints miss, by 0.008845 ns in all
         fail hold/func/TT: -0.003492 ns (at least 0), out_ready to u_out_stage.ready_valid0$_DFF_P_/D; 7 of 25711 endpoints miss, by 0.007251 ns in all
         fail hold/func/FF: -0.010874 ns (at least 0), out_ready to u_out_stage.ready_valid0$_DFF_P_/D; 10 of 25711 endpoints miss, by 0.06739 ns in all
         fail hold/shift/TT: -0.001329 ns (at least 0), out_ready to u_out_stage.ready_valid0$_DFF_P_/D; 1 of 25707 endpoints miss, by 0.001329 ns in all
         fail hold/shift/FF: -0.01111 ns (at least 0), out_ready to u_out_stage.ready_valid0$_DFF_P_/D; 17 of 25707 endpoints miss, by 0.07027 ns in all
         fail setup/func/SS: -0.022582 ns (at least 0), u_slice0/key_cand[156] to u_lookup.key_container[4][28]$_DFF_P_/D; 37 of 25719 endpoints miss, by 0.2281 ns in all

No ``in_header`` path misses hold any more. The setup miss moved to the
key select path from slice 0 into the top's key register at the band's
west end (-22.6 ps on 37 endpoints; R12a -10.5 ps on 34). Flat timing of
R12c (``runs/flat_timing_r12.rst``) reads the same path at -7.53 ps and the
``clk`` skew at 120.4 ps, each failing, and passes at FF: there the top's
key register is clocked at its early arrival 130.7 ps before slice 0's key
select register at its late one. Each region's registers, from the tree
stage's estimate and from the final layout with its extracted parasitics
(late arrivals at SS, read in the layout tool with ``constraints/mau.sdc``):

.. list-table::
   :header-rows: 1

   * - Region root
     - Registers
     - Tree stage, after padding
     - Final layout, mean (range)
   * - 0, band south-west
     - 72
     - 550.7 ps
     - 524.7 ps (522.1-526.4)
   * - 1, band north-west
     - 2,093
     - 550.6 ps
     - 524.4 ps (504.3-536.3)
   * - 2, channel between slices 2 and 3
     - 24
     - 549.4 ps
     - 525.2 ps (515.0-528.1)
   * - 3, band south
     - 942
     - 553.9 ps
     - 537.3 ps (516.1-547.2)
   * - 4, band north (key registers)
     - 1,782
     - 558.7 ps
     - 538.5 ps (506.8-550.9)
   * - 5, east strip south
     - 2,024
     - 629.3 ps
     - 588.9 ps (584.5-601.5)
   * - 6, one register by slice 1
     - 1
     - 547.2 ps
     - 518.8 ps
   * - 7, output stage's ready flops
     - 215
     - 541.0 ps
     - 501.0 ps (481.1-513.2)
   * - 8, east strip north
     - 1,984
     - 613.3 ps
     - 572.5 ps (560.4-575.8)

The estimate runs 16 to 40 ps high, most where the feeds are long, so the
east strip stays about 50 ps after the band. The flat skew runs from region
7 to region 5. The key register's miss comes mostly from the derates on the
two clock paths after the trunk's last stage, where the slice's and the
key register's paths part: the slice's register is clocked at its late
arrival and the key register at its early one, 130.7 ps apart. Padding
against the routed tree, and a later clock for the key registers where
their own paths allow it, are the next steps; neither was tried in R12.

Top: port buffers
-----------------

Cause. In T5 and again in R12a, the routing stage's repair rebuilt logic
next to a buffer of ``s_axi_araddr[6]`` and hung an ``OR3x1`` on the port's
own net, which sign-off's electrical check fails (T5: ``port_buffers``).

Fix (``flow/route.tcl``, ``keep_port_buffers`` in ``flow/mau.tcl``). After
the repair and before detailed routing, every load of an input port's net
that is not a buffer moves behind a buffer on that net; a port with gates
and no buffer stops the stage. R12c's routing log:

.. code-block:: text

   port s_axi_araddr[6]: 1 loads moved behind rebuffer25530
   port buffers: 1 loads moved

The slice does not set it: its one such load after routing
(``act_word0[206]``) is gone after its routed repair, and its signed-off
layout is kept.

Equivalence with the copies
---------------------------

The equivalence step merges each clock gate copy into its original before
the proof (``tools/README.rst``), after checking that both are the same cell
and that their clock, enable and test enable come from the same nets. On
R11's netlist with 53 copies the proof passed in mode replace.

Top sign-off: T6
----------------

T6 is the top's whole run on R12c (``signoff run signoff/mau.toml -j 8
--record``, 2 hours 7 minutes, commit ``2c7751a`` with the pending rows of
R12c). A CI dry run of the same commit from a clean clone with an empty
HOME ran beside it (9 of 9 steps passed, about 49 minutes) and built the
top and the slice byte for byte as here (``6_final.v``, ``5_cts.odb`` and
``4_place.odb`` compared by SHA-256).

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 163 s
   PASS  lvs          7 of 7 items passed, 2330 s
   OPEN  ir           0 of 2 items passed, 3268 s
         fail drop/VDD: 2.7814 % (at most 2), 19.5 mV at hold53332 (16.011, 52.11)
         fail drop/VSS: 2.522 % (at most 2), 17.7 mV at hold52707 (15.957, 525.96)
   PASS  drc          3 of 3 items passed, 3403 s
   PASS  electrical   13 of 13 items passed, 3460 s
   OPEN  slack        30 of 36 items passed, 3460 s
         fail setup/func/SS: -0.022582 ns (at least 0), u_slice0/key_cand[156] to u_lookup.key_container[4][28]$_DFF_P_/D; 37 of 25719 endpoints miss, by 0.2281 ns in all
   FAIL  clocks       10 of 13 items passed, 6956 s
         fail port_skew/func/SS/clk: 0.061947 ns (at most 0.03545), u_out_stage.g_head[2].data1[130]$_DFF_P_/CLK at 0.4497, mean 0.5116; 2182 of 4219 port registers over
         fail port_skew/func/TT/clk: 0.04604 ns (at most 0.03545), u_out_stage.g_head[2].data1[130]$_DFF_P_/CLK at 0.3612, mean 0.4073; 841 of 4219 port registers over
         fail port_skew/func/FF/clk: 0.038164 ns (at most 0.03545), u_out_stage.g_head[0].data1[149]$_DFF_P_/CLK at 0.3881, mean 0.35; 159 of 4219 port registers over
   PASS  routing      5 of 5 items passed, 7423 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mau (not signed off): 26 passed; failed: clocks; open: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

The slack check read what the check alone had read on R12c, each miss
under its pending row (the other five: output setup -2.8 ps, hold on
``out_ready`` -10.9 ps at FF and -3.5 ps at TT, -11.1 ps and -1.3 ps in
scan shift). The electrical check passes, with a buffer on every input
port. The equivalence check of the sign-off command passes on the top with
its 53 clock gate copies. Power at TT is 307.3 mW (T5: 302.6 mW). Its
figures are in ``runs/signoff.csv``.

New in T6: port skew. The port registers now sit in regions of the top's
tree whose arrivals differ: the head registers that drive ``out_header`` in
the east strip's south and north regions (late arrivals 560 to 602 ps at SS
in the final layout), the other port registers in the band's regions and
the output stage's ready region (481 to 551 ps). One tree over the die
kept them within 26.7 ps in T5; T6 reads 61.9 ps at SS against 35.45 ps.
The rows are now in ``signoff/pending``.

The IR drop rose and moved to the west strip: both rails peak at hold
buffers at the header inputs' pins, near the south and north ends of the
strip (``doc/images/ir_map.png``). The top has about 2,300 more hold
buffers than R11, from the hold repair on ``in_header`` into slices 0 and
2.

Not run: ``signoff run --release`` at the top (a top run takes over two
hours, and T6 was the one run of this layout); the slice's sign-off was
not repeated, since its layout is unchanged.

Open after R12: the key select crossing (setup), the port skew of the
east strip's head registers, the ready flops between ``out_ready`` and
``out_header``, flat ``clk`` skew (0.4 ps over), flat hold from top to
slice in scan shift at FF (-7.58 ps), and the IR drop.
