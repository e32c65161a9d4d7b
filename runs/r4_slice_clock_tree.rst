R4: shorter clock tree in the slice
===================================

In R3 the slice's registers were clocked up to 396 ps after its pin at SS,
against the 300 to 340 ps that the top's trunk was sized for, and the flat
``clk`` insertion was 691 ps against 650 ps. The slice tree is now built
from faster buffers under a stronger root, and the root stands under the
clock pin. Its registers are clocked 262 to 296 ps after the pin.

The arrivals below are late arrivals (with the 5% late derate) at the
register clock pins at SS, from the clock tree database with placement
estimates and from the final database with its extracted parasitics. The
flow drives every input from a BUFx2, which is weak for the 88 um of wire
from the clock pin across the macro row. The columns headed "tap" drive
the pin from an INVx11, as the top's tap inverter does, and come closest to
what flat timing sees.

Cause
-----

* The tree was 762 BUFx12, 161 BUFx16f and 27 BUFx4. At SS into 23 fF a
  BUFx12 takes 34 ps, a BUFx12f or BUFx16f 27 ps.
* The root of the tree and the root of every gated tree below it was a
  BUFx4. The root's input had 93 ps of slew from the pin wire and took
  62 ps, and the builder put fanout-1 buffers behind the weak roots.
  11,728 registers were 11 cells from the pin and 4,947 were 12.
* Most registers are behind the 42 ICGx1 gates, each at the middle of its
  registers: 28 gates clock 512 registers each, the action gate 418 and the
  operand gate 1,576, spread over the whole slice, with the farthest
  register 83 um from its gate on average. Each gated tree took about
  170 ps below its gate, which was clocked 157 ps ahead of its registers
  on average.
* The eight macro gates stand under the macro row, 87 um from the macro
  clock pins, which were 355 to 363 ps after the pin at the end, 40 to
  80 ps ahead of the registers.
* The clock wires were 54,455 um, 43% on M4 and 33% on M5 (19% on M3 and
  5% on M2 at the pins), so the wire layers were not the cause.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Arrival after the tree, flow driver (min, mean, max)
     - Same, tap
     - Spread
     - Kept
   * - R3
     - BUFx12 and BUFx16f, BUFx4 roots
     - 425.9, 439.9, 447.9 ps
     - 380.3, 394.2, 402.3 ps
     - 22.0 ps
     -
   * - 1
     - BUFx12f and BUFx16f, BUFx16f roots
     - 345.6, 355.4, 370.8 ps
     - 289.3, 299.2, 314.6 ps
     - 25.2 ps
     - yes
   * - 2
     - as 1, root moved to the row under the pin
     - 333.0, 343.1, 357.9 ps
     - 287.2, 297.3, 312.1 ps
     - 24.9 ps
     - yes
   * - 3
     - as 1, each gate split into copies of up to 64 registers, placed at their middle before the tree
     - 348.0, 361.1, 373.0 ps
     - 296.3, 309.5, 321.4 ps
     - 25.0 ps
     - no

With BUFx16f roots the builder left out most of the fanout-1 stages, and
the registers are now 7 to 9 cells from the pin (16,130 of them at 8). It
placed the new root among the sinks, 32 um south of the macro row, so the
wire from the pin ran 120 um instead of 88 um. Moving the root to the row
under the pin after the tree saves 12 ps with the flow's driver but only
2 ps with the tap inverter, and leaves the spread as it was.

The 236 gate copies of attempt 3 made the upper tree deeper than the
gated trees had been, so the registers came 6 ps later than in attempt 1
(10 ps with the tap), and the copies were dropped. Tried with the BUFx16f
root and the old buffer list, none of these moved the arrivals by more than
3 ps, or they made them later: a sink cluster of 64, a clock slew aim of
100 ps, a longer buffer distance, inverters in the buffer list, a BUFx12 or
BUFx24 root, a buffer placed at the pin (legalized under the macro row, one
level more), gates marked as tree leaves (334 ps of mean slew at the
registers, as an ICGx1 cannot drive its registers alone) and gated trees
built ahead of the main tree.

Routed result
-------------

Attempt 2 ran through routing, the routed repair and fill with four
threads in 317 s (tree stage about 44 s, routing 179 s, repair 88 s).

.. list-table::
   :header-rows: 1

   * - Figure (slice, SS unless stated)
     - R3
     - R4
   * - Register arrival, final, flow driver
     - 403.5, 419.4, 435.7 ps
     - 299.8, 320.0, 333.8 ps
   * - Register arrival, final, tap
     - 363.9, 379.8, 396.0 ps
     - 262.1, 282.3, 296.1 ps
   * - Macro clock pin arrival, final, tap
     - 315.8 to 323.4 ps
     - 224.1 to 247.8 ps
   * - Spread, registers and macros, tap
     - 80.2 ps
     - 72.0 ps
   * - Slew at register clock pins (most)
     - 41.2 ps
     - 38.5 ps
   * - Slew at macro clock pins
     - 100.0 to 108.5 ps
     - 97.4 to 129.5 ps
   * - Setup WNS, TNS after detailed route
     - -56.6 ps, -12.4 ns
     - -57.6 ps, -10.4 ns
   * - Setup WNS, TNS after the routed repair
     - -54.8 ps, -12.3 ns
     - -37.3 ps, -4.6 ns
   * - Hold after the routed repair (SS and FF)
     - +5.8 ps
     - +10.1 ps
   * - Global route overflow before the incremental reroute, edges over after it
     - 26, 362
     - 444, 351
   * - Router violations
     - 0
     - 0
   * - Design area
     - 23,243 um2
     - 23,312 um2

The sign-off command's electrical and clocks checks passed. Clocks read a
mean arrival of 296.7 ps at SS, 29.7 ps of skew and 30.1 ps of clock slew
at TT (at most 60 ps), against 355 ps and 33.8 ps in R2. Its slack check
read::

  fail setup/func/SS: -0.03996 ns, out_ready to u_out_buffer.g_select[5].select_flop$_SDFFE_PP0P_/D; 28 of 34392 endpoints miss
  fail hold/shift/FF: -0.011473 ns, act_word0[55] to u_action.action_words[55]$_DFF_P_/D; 101 of 34392 endpoints miss

against -49.6 ps on 43 endpoints in S3. The output budget miss of S3 is
gone. The hold misses in scan shift are not new: the same check on the R3
layout, with the shift SDC that now keeps no input hold budget, read
-11.7 ps at SS and -10.4 ps at FF on the same path. In both layouts the
action registers are clocked 29 ps after the register that the input
budgets count from at FF, and the flow repairs hold with the functional
budgets only.

``make equivalence-slice`` proves the final netlist equal to the RTL with
``scan_en`` held at 0.

Not run: the top and flat timing with the new slice (the slice's views
were not written again, and the top's padding follows them), the GDS merge
and the sign-off checks other than slack, electrical and clocks. The flat
clock insertion is expected near 297 ps at the taps plus up to 296 ps in
the slice, but it has not been measured.
