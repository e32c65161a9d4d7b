Runs
====

Every run below is a full-size layout at the SS corner (0.63 V, 100 C) with
5% OCV and 20 ps of setup uncertainty. Runs P1 to P7 end at placement, with
ideal clocks and placement parasitics, and their overflow column gives the
global route that each placement runs for congestion. R1 to R3 are routed: setup
is timed with the extracted parasitics and the built tree at SS, hold at FF
by the flow's own report, and from R2 on the WNS is that of the final
database after the routed repair. S runs are whole runs of the sign-off
command, whose TNS is the sum of the misses at SS in the functional mode. Area is the design area that the layout tool
reports (cells, taps and macros).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - slice
     - placement
     - -315.3
     - -85.7
     - not run
     - 20% of gcells over capacity, peak 539%
     - not run
     - 21,443
     - :doc:`p1_first_placement`
   * - P2
     - slice
     - placement
     - -38.3
     - -1.27
     - not run
     - 11%, peak 170%
     - not run
     - 21,646
     - :doc:`p2_p7_placement_closure`
   * - P2
     - top
     - placement
     - -167.4
     - -25.6
     - not run
     - none reported
     - not run
     - 167,161
     - :doc:`p2_p7_placement_closure`
   * - P3
     - slice
     - placement
     - -99.5
     - -32.1
     - not run
     - 
     - not run
     - 
     - :doc:`p2_p7_placement_closure`
   * - P3
     - top
     - placement
     - -153.9
     - -31.9
     - not run
     - 
     - not run
     - 
     - :doc:`p2_p7_placement_closure`
   * - P4
     - slice
     - placement
     - -72.6
     - -18.28 (sign-off)
     - not run
     - 
     - not run
     - 
     - :doc:`p2_p7_placement_closure`
   * - P4
     - top
     - placement
     - -63.6
     - -11.6
     - not run
     - 
     - not run
     - 
     - :doc:`p2_p7_placement_closure`
   * - P5
     - slice
     - placement
     - -72.4
     - -12.7
     - not run
     - 
     - not run
     - 
     - :doc:`p2_p7_placement_closure`
   * - P5
     - top
     - placement
     - -130.7
     - -30.5
     - not run
     - 
     - not run
     - 
     - :doc:`p2_p7_placement_closure`
   * - P6
     - slice
     - placement
     - -21.3
     - -0.52
     - not run
     - 
     - not run
     - 
     - :doc:`p2_p7_placement_closure`
   * - P6
     - top
     - placement
     - -0.9
     - -0.001
     - not run
     - 
     - not run
     - 
     - :doc:`p2_p7_placement_closure`
   * - P7
     - slice
     - placement
     - -25.2
     - -0.50
     - not run
     - 12%, peak 158%
     - not run
     - 21,782
     - :doc:`p2_p7_placement_closure`
   * - P7
     - top
     - placement
     - -13.0
     - -0.033
     - not run
     - none reported
     - not run
     - 167,264
     - :doc:`p2_p7_placement_closure`
   * - R1
     - slice
     - detailed route
     - -135.1
     - -20.4
     - -1.6 (FF)
     - 143 gcell edges at global route, none after detailed route
     - 0
     - 23,201
     - :doc:`r1_first_route`
   * - R1
     - top
     - detailed route
     - -106.5
     - -23.8
     - +6.0
     - 
     - 23
     - 168,510
     - :doc:`r1_first_route`
   * - R2
     - slice
     - routed repair
     - -32.5 (-40.0 routed)
     - -9.0
     - -2.0
     - 
     - 0
     - 23,541
     - :doc:`r2_slice_signoff`
   * - S1
     - slice
     - sign-off, whole
     - -24.4
     - -1.52
     - -2.3 (FF)
     - 
     - 0
     - 
     - :doc:`r2_slice_signoff`
   * - S2
     - slice
     - sign-off, whole
     - -22.3
     - -1.36
     - -2.1 (FF)
     - 
     - 0
     - 
     - :doc:`r2_slice_signoff`
   * - R3
     - slice
     - routed repair
     - -54.8 (-56.6 routed)
     - -12.3
     - +9.9
     - 26 at global route, none after detailed route
     - 0
     - 23,243
     - :doc:`r3_trunk_and_signoff`
   * - R3
     - top
     - routed repair
     - -77.7 (-84.0 routed)
     - -31.6
     - +29.1
     - 
     - 0
     - 168,888
     - :doc:`r3_trunk_and_signoff`
   * - S3
     - slice
     - sign-off, whole
     - -49.6
     - -0.97
     - met
     - 
     - 0
     - 
     - :doc:`r3_trunk_and_signoff`
   * - T2
     - top
     - sign-off, whole
     - -76.2
     - -17.1
     - met
     - 
     - 0
     - 
     - :doc:`r3_trunk_and_signoff`
   * - R4
     - slice
     - routed repair
     - -37.3 (-57.6 routed)
     - -4.6
     - +10.1
     - 444 at global route, none after detailed route
     - 0
     - 23,312
     - :doc:`r4_slice_clock_tree`
   * - R5
     - slice
     - routed repair
     - +0.5 (-23.2 routed)
     - 0.0
     - +9.8
     - 
     - 
     - 
     - :doc:`r5_output_stage`
   * - R5
     - top
     - routed repair
     - -190.3 (flow; -176.3 at sign-off)
     - -24.9
     - +10.3
     - 
     - 
     - 
     - :doc:`r5_output_stage`
   * - S4
     - slice
     - sign-off, whole
     - +5.9
     - 0.0
     - met
     - 
     - 
     - 
     - :doc:`r5_output_stage`
   * - R6
     - top
     - routed repair
     - -91.0 (own timing, functional SDC)
     - -44.8
     - +5.9
     - 
     - 
     - 
     - :doc:`r5_output_stage`
   * - R7
     - top
     - routed repair
     - -179.8 (own timing, functional SDC)
     - -44.6
     - 
     - 
     - 
     - 
     - :doc:`r5_output_stage`
   * - R8
     - slice
     - routed repair
     - +0.4 (-29.7 routed, -3.1 after fill)
     - 0.0
     - +10.1
     - 
     - 0
     - 
     - :doc:`r8_r9_closure`
   * - S5
     - slice
     - sign-off, whole
     - +10.3
     - 0.0
     - met
     - 
     - drc: 2 markers
     - 
     - :doc:`r8_r9_closure`
   * - R8
     - top
     - routed repair
     - -172.3 (flow; -130.3 at sign-off)
     - -42.05 (sign-off)
     - +7.1
     - 
     - 0
     - 
     - :doc:`r8_r9_closure`
   * - R9
     - top
     - routed repair
     - -43.0 (flow; -73.0 at sign-off)
     - -18.28 (sign-off)
     - +4.0
     - 
     - 0
     - 
     - :doc:`r8_r9_closure`
   * - T3
     - top
     - sign-off, whole
     - -73.0
     - -18.28
     - met
     - 
     - drc: 2 markers in the slices
     - 
     - :doc:`r8_r9_closure`
   * - R10
     - top
     - routed repair
     - -16.4 (flow; -35.7 at sign-off)
     - -1.743 (sign-off)
     - +10.9
     - 
     - 0
     - 
     - :doc:`r10_top_clock_and_grid`
   * - S6
     - slice
     - sign-off, whole (release 1.0)
     - +10.3
     - 0
     - +5.6
     - 
     - drc: 2 markers
     - 
     - :doc:`release_1_0`
   * - T4
     - top
     - sign-off, whole (release 1.0)
     - -35.7
     - -1.743
     - met
     - 
     - drc: 2 markers in the slices
     - 
     - :doc:`release_1_0`
   * - R11
     - slice
     - routed repair, V0 enclosure repair
     - +10.3 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 
     - 0
     - 
     - :doc:`r11_v0_repair_and_top_tree`
   * - S7
     - slice
     - sign-off, whole
     - +10.3
     - 0
     - +5.5
     - 
     - drc: none under the rule; failed on its pending row only
     - 
     - :doc:`r11_v0_repair_and_top_tree`
   * - S8
     - slice
     - sign-off, whole (SIGNOFF PASS, and PASS with --release)
     - +10.3
     - 0
     - +5.5
     - 
     - clean
     - 
     - :doc:`r11_v0_repair_and_top_tree`
   * - R11
     - top
     - routed repair (with clock gate copies; -82.5 without, as landed)
     - -89.8 (flow; -88.1 after fill)
     - 
     - +5.3
     - 
     - 0
     - 
     - :doc:`r11_v0_repair_and_top_tree`
   * - T5
     - top
     - sign-off, whole (with clock gate copies)
     - -99.3
     - -44.62
     - +5.9
     - 
     - clean; failed on its pending row only
     - 
     - :doc:`r11_v0_repair_and_top_tree`
   * - R12a
     - top
     - regional clock roots, clock gate copies (sign-off's slack check)
     - -10.5
     - -0.13
     - -11.7 at FF (1,069 endpoints)
     - 
     - 0
     - 
     - :doc:`r12_regional_clock_roots`
   * - R12b
     - top
     - flow hold budgets raised (wrong sign; dropped), sign-off's slack check
     - -37.7
     - -0.99
     - -25.2 at FF
     - 
     - 0
     - 
     - :doc:`r12_regional_clock_roots`
   * - R12c
     - top
     - port buffers kept, flow hold budgets lowered (sign-off's slack check)
     - -22.6
     - -0.23
     - -10.9 at FF (10 endpoints)
     - 
     - 0
     - 
     - :doc:`r12_regional_clock_roots`
   * - T6
     - top
     - sign-off, whole (on R12c)
     - -22.6
     - -0.23
     - -11.1 (out_ready, FF, scan shift)
     - 
     - clean (472 of 2,360 windows)
     - 
     - :doc:`r12_regional_clock_roots`
   * - S9
     - slice
     - sign-off, whole, release 1.1 from a clean checkout (SIGNOFF PASS)
     - +10.3
     - 0
     - +5.5
     - 
     - clean
     - 
     - :doc:`release_1_1`
   * - T7
     - top
     - sign-off, whole, release 1.1 from a clean checkout, beside S9 (levels and power spoilt)
     - -22.6
     - -0.23
     - -11.1 (out_ready, FF, scan shift)
     - 
     - clean
     - 
     - :doc:`release_1_1`
   * - S9r
     - slice
     - sign-off under the release bars, release 1.1
     - +10.3
     - 
     - 
     - 
     - clean
     - 
     - :doc:`release_1_1`
   * - T7r
     - top
     - sign-off under the release bars, release 1.1
     - -22.6
     - 
     - 
     - 
     - clean
     - 
     - :doc:`release_1_1`
   * - R13a
     - top
     - key registers clocked later, port margins in the flow and in synthesis (sign-off's slack check)
     - -47.8
     - -13.26
     - -1.6 at FF (2 endpoints)
     - 
     - 
     - 
     - :doc:`r13_key_clock_and_port_margins`
   * - R13b
     - top
     - as R13a, the output margin after the tree only (sign-off's slack check)
     - -22.1
     - -0.34
     - -4.7 at FF (216 endpoints)
     - 
     - 
     - 
     - :doc:`r13_key_clock_and_port_margins`
   * - R13c
     - top
     - as R13b, with 25 ps more setup uncertainty at the key registers in the flow (sign-off's slack check)
     - -1.5
     - -0.0015
     - +1.4 (met)
     - 
     - 
     - 
     - :doc:`r13_key_clock_and_port_margins`
   * - T8
     - top
     - sign-off, whole, on R13c in the flow (SIGNOFF OPEN: ir, slack, clocks)
     - -1.5
     - -0.0015
     - +1.4 (met)
     - 
     - clean
     - 
     - :doc:`r13_key_clock_and_port_margins`
   * - R14b
     - top
     - one inverter for the long east feed, regions' trees with a 140 um cluster diameter (sign-off's slack check)
     - -103.1
     - -102.3
     - -4.6 at FF (2 endpoints)
     - 
     - 
     - 
     - :doc:`r14_east_strip_clock`
   * - R14c
     - top
     - as R14b, the top's registers padded 20 ps after the target; port skew 21.2 ps (sign-off's slack and clocks checks)
     - -65.5
     - -53.93
     - -1.3 at FF (1 endpoint)
     - 
     - 
     - 
     - :doc:`r14_east_strip_clock`
   * - R14d
     - top
     - as R14c, the repairs time each corner in a mode of its own with its own port reference, no hold asks (sign-off's slack check)
     - -62.1
     - -16.04
     - met
     - 
     - 
     - 
     - :doc:`r14_east_strip_clock`
   * - R14e
     - top
     - as R14d, in_header asked for 40 ps more setup in the flow after the tree (sign-off's slack check)
     - -31.1
     - -1.397
     - met
     - 
     - 
     - 
     - :doc:`r14_east_strip_clock`
   * - R15a
     - top
     - R13c's tree, corner modes in the repairs, no hold asks, in_header asked for 40 ps more setup (sign-off's slack check)
     - +1.5
     - 0
     - -27.0 ps at FF (in_header into slice 0)
     - 
     - 
     - 
     - :doc:`r15_reference_register`
   * - R15b
     - top
     - as R15a, constraints read again after each repair's parasitics (the flow's final report)
     - -77.3
     - -29.1
     - met in the flow's SS report
     - 
     - 
     - 
     - :doc:`r15_reference_register`
   * - R15c
     - top
     - as R15a, constraints read again after extraction in the routed repair (sign-off's slack check)
     - met
     - 0
     - -27.3 ps at FF
     - 
     - 
     - 
     - :doc:`r15_reference_register`
   * - R15e
     - top
     - as R15c, the routed repair reads the routed SPEF before the constraints (sign-off's slack check)
     - -33.9
     - -1.058
     - -2.3 ps at FF (in_header into slice 0)
     - 
     - 
     - 
     - :doc:`r15_reference_register`
   * - R15g
     - top
     - as R15e, in_header asked for 70 ps more setup and 5 ps more hold (the flow's final report)
     - -45.9
     - -41.5
     - met in the flow's SS report
     - 
     - 
     - 
     - :doc:`r15_reference_register`
   * - R15h
     - top
     - as R15e, the smallest delay cell only for the hold repairs (the flow's final report)
     - -20.8
     - -0.773
     - met in the flow's SS report
     - 
     - 
     - 
     - :doc:`r15_reference_register`
   * - R15f
     - top
     - R14e's tree with R15e's repairs (the flow's final report)
     - -34.2
     - -15.5
     - met in the flow's SS report
     - 
     - 
     - 
     - :doc:`r15_reference_register`
   * - G1
     - top
     - as R15e, M8 at 5.4 um pitch and M9 2.0 um wide (the flow's final report)
     - -67.4
     - -44.9
     - met in the flow's SS report
     - 
     - 
     - 
     - :doc:`r15_reference_register`
   * - S10
     - slice
     - sign-off, whole, release 1.2 from a clean checkout (SIGNOFF PASS)
     - +10.3
     - 0
     - +5.5
     - 
     - clean
     - 
     - :doc:`release_1_2`
   * - T9
     - top
     - sign-off, whole, release 1.2 from a clean checkout, after S10 (SIGNOFF OPEN: ir, slack, clocks)
     - -1.5
     - -0.0015
     - +1.4 (met)
     - 
     - clean
     - 
     - :doc:`release_1_2`
   * - T9r
     - top
     - sign-off under the release bars, release 1.2 (SIGNOFF FAIL: ir, slack, clocks)
     - -1.5
     - 
     - 
     - 
     - clean
     - 
     - :doc:`release_1_2`
   * - S10r
     - slice
     - sign-off under the release bars, release 1.2 (SIGNOFF PASS)
     - +10.3
     - 
     - 
     - 
     - clean
     - 
     - :doc:`release_1_2`

Empty cells were not recorded for that run.

RTL freeze
----------

The RTL is frozen at commit ``8901bc3``, the last change to ``rtl/``, which
runs R3 and S3 were built from. The outline is fixed with it, as the
specification derives it (section Trial layout): the slice is 172.96 x
200.88 um (34,745 um2) and the die 392.47 x 588.60 um (231,009 um2), 1.5
times as tall as wide. A later RTL change needs a reason from a report, a
review or a failing test.
