P2 to P7: closing placed timing at both levels
==============================================

After P2 the slice missed by 38 ps and the top by 167 ps. The top's worst
paths were the two handshake crossings at the east edge.

.. code-block:: text

   out_ready (in)             355.0 input external delay
   u_slice0/out_ready         673.8 arrival     -167.4 slack
   u_slice0/hdr_out_data[503] 329.6 (slew 324.7 into 47 fF)
   out_header[503]            552.3 arrival     -163.3 slack

``out_ready`` entered each slice on its east edge below the macro row, so
the top's wire to slices 0 and 2 ran about 385 um with a top share of
145 ps. The slice's header out bits were driven by small cells into the
wire that crosses the next slice, because the slice was built for a 4 fF
load.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Slice WNS (ps)
     - Top WNS (ps)
   * - P2
     - pin channel halos (start)
     - -38.3
     - -167.4
   * - P3
     - ``out_ready`` on the slice's band side, header out load 40 fF
     - -99.5
     - -153.9
   * - P4
     - setup repair after placement
     - -72.6
     - -63.6
   * - P5
     - ``out_ready`` as the last mux select of the select and valid flops;
       top wires estimated on M6
     - -72.4
     - -130.7
   * - P6
     - 60 ps more setup margin in synthesis; slice ``out_ready`` budget
       540 ps with a large driver
     - -21.3
     - -0.9
   * - P7
     - driver of ``out_ready`` limited to a drive of 6
     - -25.2
     - -13.0

In P5 the top's worst path moved to edge 3, the remap and dispatch into the
probe registers (-130.7 ps). Synthesis had built the 11-bit remap adders as
ripple chains of majority cells, because it times wires by fan-out alone and
took them to meet. With 60 ps more setup margin in synthesis they became
fast adders, and edge 3 met in P6. Edge 8 (action remap into the bank pins)
met from P4 on, at +38.8 ps in P5, and the slice's edge 6 (match compare)
met in every run.

The top's long nets cross the slices, where only M6 and M7 are free, so
from P5 on the top estimates signal wires with M6's resistance. This is an
estimate until the router assigns layers; routed timing will confirm or
refute it.

What remains in P7 is -25.2 ps inside the slice on the ``out_ready``
crossing, from the pin past the macro row to the 16 select flops, and
-13.0 ps at the top on edge 8, from the hit registers' action base through
the remap adder to the address pins of banks 4 to 7. The top's share of
``out_ready`` meets by 0.5 ps. Edge 8 moves by about 50 ps from run to run
with the synthesis and placement of the fetch logic. Both are within the 35 ps (5% of the period) aimed at for the
trial netlist and are listed in ``signoff/pending``. The clock tree, hold,
routing and FF timing are not run yet.
