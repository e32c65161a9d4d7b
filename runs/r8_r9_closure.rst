R8, S5 and R9: input port buffers, the slice's whole run and the scan enable bound
==================================================================================

Run R8 is both levels rebuilt from commit ``ad592c8``: the output stage's
flops on a clock root of their own (from R6), the top's M8 straps at a
quarter of the M9 pitch, so that every bump pad stands over M8 crossings,
and the slice's supply pins written in pieces of 5.4 um, so that the top's
IR analysis loads each slice along its straps rather than at their centres
(the grid change against the top's IR drop of 16.8% in T2), and only the input port buffers
kept through repair. S5 is the slice's whole sign-off run on R8. R9 rebuilds
the top from commit ``9a92564`` with scan_en bounded in the flow's
constraints. All runs at 8 threads.

R8, slice
---------

Flow figures at SS (the flow's own reports):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
   * - clock tree
     - +0.8
     - -5.1
   * - detailed route
     - -29.7
     - -8.1
   * - routed repair
     - +0.4
     - +10.1
   * - fill (final)
     - -3.1
     - +6.8

The final figure is the key select register to ``key_cand``; after fill the
flow's port budgets count from another register near the mean arrival than
after the repair (3.5 ps later). Sign-off reads that path with +10.3 ps.

S5: the slice's whole sign-off run
----------------------------------

``signoff run signoff/mau_slice.toml --record`` on R8, 33 minutes: 27 checks
passed, among them slack (setup +10.3 ps, hold +5.6 ps at SS; shift mode
+3,301 ps and +5.6 ps), electrical, sdc, clocks, crossings, gatesim, equiv,
rtl, LVS, IR (0.375%), power (53.8 mW at TT) and mutants. The input port
buffer that S4 found on logic (``act_word0[206]``) is kept now. One check
failed:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1305 s
         fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1
         along the direction perpendicular to the M1 length' at (12.45, 94.09)
         in mau_slice, (162.24, 27.68) in mau_slice; stock blocks have none
         note: the deck ran on 72 of the die's 360 windows; --seed draws others

A second draw (``--only drc --seed 2``) found only the first of the two.

Diagnosis. At both places the router drew a short M1 wire between two
``VIA12`` cuts that abuts a cell's own M1 pin shape on the same net, right
over one of the cell's V0 cuts, so that the merged M1 is 36 nm wide over an
18 nm V0. The slice routes on M1 because the pin channels between the macro
pairs carry more wires than M2 to M5 hold (run R1); the global route keeps
M1 closed outside the channels, but the detailed router uses M1 wherever it
is a routing layer. In the R8 route, 15,375 nets have M1 wires in the rows.

Attempts, each a full slice layout in a build of its own:

1. M1 closed to the router (bottom layer M2 everywhere): the channels did
   not route; the detailed router still had 14,472 violations at its fifth
   iteration and extraction stopped on 1,682 faults.
2. Two detailed routes, the first with M2 as bottom layer and the second
   with M1 opened again to mend what was left: the first ended with 309
   violations and the second with 8, and extraction stopped on faults.

Neither is usable, and the rule stays open in the pending list. A targeted
reroute of the two nets that the drawn windows show was not done: the other
288 windows were not checked, and the same pattern may stand there.

R8, top
-------

The flow's final setup was -197.0 ps, worst at ``scan_en`` into the slices.
The sign-off command's slack check alone:

.. code-block:: text

   FAIL  slack        34 of 38 items passed, 979 s
         fail setup/func/TT: -0.011785 ns, out_ready to u_out_stage.ready_select[34]
         fail setup/func/SS: -0.1303 ns (at least 0), out_ready to
         u_out_stage.ready_select[34]$_DFF_P_/D; 1466 of 25666 endpoints miss,
         by 42.05 ns in all

Output setup and the minimum period now pass (their pending rows had to
go), and hold is met (+7.1 ps). The ``out_ready`` path carried eight hold
buffers (about 170 ps at SS) in front of the select flops. At FF the path
then had 72.9 ps of hold slack in sign-off's timing, so most of that
padding was not needed there. The flow's logs showed why the repair did not
take it back: in every setup repair of the top, the worst end was
``scan_en`` into a slice's ``scan_en`` pin (-255 to -503 ps), and the
repair took its target to be out of reach and stopped early (``RSZ-9960``).
The SLVT share of the top fell to 19.9% of its cells (``make check-final``).

R9: scan_en bounded in the flow
-------------------------------

Cause. The flow's constraints leave ``scan_en`` free so that the shift
paths get hold repair. With a 0 ps input budget against the core cycle, its
buffer tree across the die (about 700 ps) and the slice's own share of the
pin (about 260 ps) could never meet, although both sign-off modes hold
``scan_en`` by case analysis and no mode times it.

Fix. ``constraints/mau_flow.sdc`` bounds the data delay from ``scan_en`` to
3,000 ps, less than the 4,000 ps shift cycle, and keeps its 0 ps hold
budget. The sign-off constraints (``constraints/mau.sdc``) now source the
view's constraints directly, so the bound is in the flow only. A first try
with an input delay of 709 - 4,000 ps took the negative value as the hold
budget too (hold -3,209 ps), and was dropped.

.. list-table::
   :header-rows: 1

   * - Top, setup at SS
     - R8
     - R9
   * - flow, clock tree
     - -398.7 ps
     - -92.7 ps
   * - flow, routed repair
     - -172.3 ps
     - -43.0 ps
   * - flow, final
     - -197.0 ps
     - -61.9 ps
   * - sign-off slack check, SS
     - -130.3 ps, 1,466 endpoints, 42.05 ns
     - -73.0 ps, 1,038 endpoints, 18.28 ns
   * - sign-off slack check, TT
     - -11.8 ps
     - met
   * - sign-off hold
     - +7.1 ps
     - +4.0 ps

R9's sign-off misses at SS by class (slack check alone):

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Worst (ps)
     - Endpoints
   * - ``in_header``
     - the slices' ``hdr_in_data``
     - -73.0
     - 928
   * - ``in_valid``
     - slot registers, ``header_enable``, ``in_ready``, credits
     - -33.8
     - 17
   * - ``out_ready``
     - the select and free flops of the output stage
     - -33.2
     - 68
   * - the slices' ``hdr_out_data``
     - the head registers
     - -15.7
     - 22
   * - the dispatch result register
     - an action bank's address
     - -13.0
     - 4

The ``in_header`` crossing has 180 ps of the top's share (the slice's 480 ps
budget less the port's 300 ps). The slices' clock pins are reached about
115 ps ahead of the register that stands for the top's mean arrival, with
OCV, and the wire from the west pins across slices 0 and 2 to slices 1 and
3 takes about 127 ps with four buffers. The slice keeps only 11.7 ps of
slack on its ``hdr_in_data`` paths, so the budget cannot move towards the
top, and clocking the slices later would take the same time from
``hdr_out_data``, which already misses. This class is open.

T3: the top's whole sign-off run
--------------------------------

``signoff run signoff/mau.toml --record`` on R9 from commit ``5aa0ce0``,
with the slice's whole run S5 beside it: 24 checks passed, among them
equiv and rtl (both now without a pending row), bench, coverage, mutants,
gatesim, crossings, LVS, power, electrical, grid, sdc, exceptions,
constrained, macros (the slice's LEF and Liberty views against its layout)
and routing.

.. code-block:: text

   FAIL  drc     fail rule/V0.M1.AUX.3: 2 ... at (179.52, 559.87) in mau, (82.37, 506.41) in mau
   FAIL  clocks  fail port_skew/func/FF/clk: 0.036629 ns (at most 0.03545),
                 u_out_stage.g_head[0].data0[393]$_DFF_P_/CLK at 0.4298, mean 0.3932;
                 6 of 4219 port registers over
   open  ir      drop/VDD: 2.367 % (at most 2), 16.6 mV at load_slew38844 (200.502, 570.51)
                 drop/VSS: 2.6737 % (at most 2), 18.7 mV at load_slew17046 (15.66, 536.76)
   open  slack   setup/func/SS: -0.073026 ns, in_header[1554] to u_slice3/hdr_in_data[18];
                 1038 of 25666 endpoints miss, by 18.28 ns in all
   open  levels  build/signoff/mau_slice/report.json says FAIL
   SIGNOFF FAIL mau (not signed off): 24 passed; failed: drc, clocks; open: ir, slack, levels

Both drc markers lie inside slice instances (the first at the slice's own
marker of S5, the second at slice coordinates (65.09, 81.14), which S5's
windows did not cover), so the slice's M1 jumpers stand in more places than
its own draw showed. The port skew is the output stage's head registers,
whose gated branch clocks them 36.6 ps after the mean at FF. The top's IR
drop fell from 16.8% and 16.5% (T2) to 2.37% and 2.67% with the grid
change; the map (``make ir-picture``, ``doc/images/ir_map.png``) shows the
drop over the limit only in the two edge strips and at the north edge of
the channel between the north slices, and each slice's supply pins at 60 to
70% of it.

Flat timing of R8 and R9 is in :doc:`flat_timing_r9`. It shows the cause
behind most of what is left: the top's registers are clocked up to 135 ps
after the slices' sinks (flat ``clk`` skew 135.1 ps, insertion 653.3 ps),
which costs the top's port paths into the slices setup and puts hold delay
cells on the slices' paths into the top.
