R10: top clock tree and power mesh
==================================

R10 rebuilds the top on the slice of run R8, which is unchanged. It takes
one change into the top's tree, and two into its power mesh and its IR
analysis. Each was tried in a layout of its own, and two further attempts
were dropped. The
slice's drc rule got two more attempts, neither of which was kept.

Top clock tree
--------------

Cause. The flat timing of R9 clocked the top's registers up to 135 ps
after the slices' sinks (``clk`` insertion 653.3 ps, skew 135.1 ps). The
tree stage of R9 reported:

.. code-block:: text

   Clock net "clock_register_root" has 9149 sinks.
   Latency 326.2 - 367.6 ps, skew 41.4 ps
   clock branch: taps at 312.6 ps, slice insertion 236.8 ps, top registers at 670.2 ps after 0 delay buffers

The top still used the slice's old tree cells (BUFx12 and BUFx16f under a
BUFx4 root), which run R4 had replaced in the slice, where faster buffers
under a BUFx16f root took 85 ps off its tree.

Fix. The top's tree is built from BUFx12f and BUFx16f under a BUFx16f root
(``flow/mau.tcl``). Its register tree now takes 292.7 to 319.7 ps below
the root, and the registers are clocked at 636.0 ps on average, 34 ps
earlier.

Dropped attempt. The output stage's eight head gates stood in the band,
beside their enable logic, while their 512 registers each lie beside the
slices, up to 330 um away, and their gated trees took 150 to 265 ps. We
moved every clock gate farther than 40 um from the middle of its registers
to that middle before the tree. The gated trees fell to 135 to 158 ps, but
the gates of the head registers of slice 0, whose registers spread over
190 by 197 um, now stood far from the root, and the register tree grew to
327.6 to 367.4 ps. The registers came at 672.4 ps, and the flow's final
setup fell to -57.5 ps (TNS -17.8 ns), so the change was taken back.

Power mesh and bumps
--------------------

Cause. The IR map of run T3 was highest along the east and west edges on
both rails. The M9 pairs started 6 um into the core at a 43.2 um pitch, so
the last pair stood 36 um from the east edge, over the output stage's head
registers. In height, the VDD bump rows ran from 21.6 um, and the
fourteenth row, of VSS, did not fit under the north edge, which left VSS
92 um without a bump there.

Fix. The M9 pairs are centred across the core (``flow/pdn.tcl``), about
20 um from both edges, and ``signoff/bumps.py`` centres the rows of both
rails on the die's height, 13.5 um from the south and north edges. The
pitches and the pattern of the specification are unchanged.

Result. The IR check run alone (``signoff run signoff/mau.toml --only
ir``, TT) read:

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 997 s
         fail drop/VDD: 2.3593 % (at most 2), 16.5 mV at u_lookup.g_context[1].u_context.u_macro (21.46, 310.416)

with VSS at 1.94%. The whole run T4 of release 1.0, on the same layout,
reads more. The whole run also simulates the workload for its power
figures; we did not find which of its inputs raised the drop.

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 2893 s
         fail drop/VDD: 2.5006 % (at most 2), 17.5 mV at load_slew34646 (200.502, 570.51)
         fail drop/VSS: 2.204 % (at most 2), 15.4 mV at clkbuf_leaf_14__14656_ (386.964, 19.98)

Against T3 (2.37% and 2.67%), VSS gained 0.47 points and VDD lost 0.13.
T4's map still shows the east and west strips highest on both rails, so the
place of the outer M9 pairs was not what makes those strips high.
VDD's worst point is again near the north edge, now 56.7 um past its last
bump row (48.6 um before): with the rows of the two rails alternating, one
rail always ends a row pitch short of an edge, and centring the rows
spread that gap over both rails. VDD's worst point in the run alone was a
context macro. The core grid puts no M5 to M6 vias over a macro, and the
memory grid joined only M4 to M5, so the M5 straps over the 28 um tall
context macros reach M6 only beyond their ends. A join of M5 to M6 in the
memory grid (``add_pdn_connect -grid memories -layers {M5 M6}``) added no
via there, and the layout came out unchanged, so it was taken back. The
drop stays open on both rails.

Timing
------

.. list-table::
   :header-rows: 1

   * - Top, figure
     - R9
     - R10
   * - Register tree below its root (tree stage)
     - 326.2 to 367.6 ps
     - 292.7 to 319.7 ps
   * - Flow, setup after the routed repair (SS)
     - -43.0 ps
     - -16.4 ps
   * - Flow, setup after fill (SS)
     - -61.9 ps
     - -11.3 ps
   * - Sign-off slack check alone, setup at SS
     - -73.0 ps, 1,038 endpoints, -18.28 ns
     - -35.7 ps, 238 endpoints, -1.743 ns
   * - Flat ``clk`` insertion at SS (limit 650 ps)
     - 653.3 ps, fail
     - 624.2 ps
   * - Flat ``clk`` skew at SS (limit 120 ps)
     - 135.1 ps, fail
     - 104.4 ps
   * - Flat setup, top to slice and slice to top (SS)
     - +7.34 ps, -24.00 ps
     - +7.01 ps, +5.31 ps
   * - Flat hold, top to slice and slice to top (FF)
     - -7.09 ps, +30.08 ps
     - +3.41 ps, +27.68 ps

The flat figures are from ``make flat-timing`` on the layout with the tree
and mesh changes. Both corners passed all their
checks. Among the figures that the flat check only reports, the top's own
hold at FF reads -9.70 ps from ``out_ready`` to
``u_out_stage.ready_free[1]``, which the top's own sign-off judges with the
port's budget.

The sign-off slack check still fails on ``in_header`` into the slices'
``hdr_in_data`` (-35.7 ps), while flat timing gives the same crossing
+7.01 ps. The top alone reads the slice through its Liberty view and counts
the port budget from the mean of its own registers, which the slices still
precede by about 90 ps. Moving the top's registers earlier again would
cost the slice-to-top paths (``key_select``, +5.31 ps flat) as much as it
gains here.

The slice's drc rule
--------------------

The rule ``V0.M1.AUX.3`` fails where a router M1 wire lies alongside a
cell's M1 pin of the same net, over one of the cell's V0 cuts (run S5). A
scan of the R8 route by an odb script of the flow finds such contacts on
7,370 nets, among them all three places that runs S5 and T3 marked. Two
more attempts, each on a copy of the R8 database:

3. The wires of those 7,370 nets were removed and routed again with M2 as
   the lowest layer. The router stopped after five rounds with 1,419
   violations (2,247 to 2,339 over its last 16 passes), short of room on M2
   to M5.
4. Every signal net except the 1,842 nets of the macro pins was held to M2
   to M5 by a per-net layer range, before global routing. The route closed
   with no violations, but 13,078 nets still had M1 wires, since ways into
   pins may leave a net's range, and the contacts beside pins fell only
   from 8,289 to 7,318. It was not taken further.

The rule stays open at both levels, with the two attempts of run R8.
