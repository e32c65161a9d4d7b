R1: first clock trees and routes
================================

Both levels went through the clock tree and detailed routing at full size,
from the placements of P7. The slice routed with no router violation, the
top with 23, and setup is missed at both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup WNS at SS, extracted
     - -135.1 ps
     - -106.5 ps
   * - Hold WNS at FF (flow report)
     - -1.6 ps
     - +6.0 ps
   * - Register clock insertion at SS
     - 347 to 385 ps
     - 401 to 423 ps (its own registers)
   * - Router violations
     - 0
     - 23
   * - Cells
     - 74,392
     - 

Slice runs r1 to r8 settled the tree and the route:

* Global routing on M2 to M5 failed in the macro pin channels: 466 nets
  against 355 tracks in an 8 um channel. Opening M1 for routing inside the
  channels only got the slice routed.
* Hold repair at FF ran out of buffers at 20% of the area. With 40% and the
  HB delay cells allowed for hold alone it closed with 14,608 cells, which
  took the cell count from about 57,000 to 74,392.
* The SRAMs keep their own clock gates. Taking their clock pins off the
  tree left the macro clock about 300 ps late.

Setup in the slice misses on the clock-gate enable of the header buffer's
head register, which comes straight from ``act_valid``. The gate's clock
arrives about 185 ps before its registers' and it needs 48 ps of setup, so
the 450 ps input budget of ``act_*`` leaves it short. The cause is in the
RTL and the budget, and the fix is either a register stage for the enable
or an earlier budget for ``act_valid``.

At the top, the slice views were written from the placed slice with ideal
clocks, so the top's tree treats each slice as a plain sink and does not
deliver it one slice insertion early. Flat, the slice registers would be
about 370 ps later than the top's. A scratch run with views from the routed
slice put the slice registers at about 840 ps flat, against the 650 ps
limit, and cfg_clk at about 1,120 ps against 765 ps. The 23 router
violations are all on the M8 and M9 straps, which are 1.6 um wide at
0.4 um spacing where the rules want 1.0 um.

Not run: the whole sign-off at either level, flat timing, IR drop, fill and
GDS.
