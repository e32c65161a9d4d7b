R15: the reference register of the port budgets in the repairs
===============================================================

R15 starts from R13c, the top's layout on ``main``, and changes only the
repairs after placement. It takes R14d's corner modes (each corner timed
in a mode of its own, with the port budgets counted from the register
nearest the mean at that corner alone) without R14's tree changes, and
looks at which register the flow's repairs take as the reference. Every
layout was judged by sign-off's slack check (``signoff run
signoff/mau.toml --only slack``). None is in the flow on ``main``.

Cause
-----

The budgets' SDC finds its reference register when it is read, from the
clock arrivals that the session has at that moment. The routed repair and
the final report read the constraints right after ``read_db``, before any
parasitics, and so took a head register of the output stage
(``u_out_stage.g_head[0].data1[131]``) at both corners. With the routed
wires it arrives about 20 ps after the mean at SS. Sign-off takes a key
register at SS (``u_lookup.key_container[3][7]``, 569.7 ps late-derated)
and a lookup register at FF (``u_lookup.lookup_key1[63]``, 313.2 ps
early-derated). We read the choice in a session of the layout tool on
R15a's routed database:

.. code-block:: text

   no parasitics:        ss and ff: u_out_stage.g_head[0].data1[131]
   extract_parasitics:   ss and ff: u_out_stage.g_head[0].data1[131]
   read_spef:            ss: u_dispatch.u_queue.g_entry[3].entry_data[109]   ff: u_lookup.key_container[4][5]

Extraction in the session does not change the arrivals that the SDC reads;
reading the routed SPEF does. The 25 ps hold asks and the pending rows of
the flow's final setup (``out_ready`` against the flow's own reference) in
R12 and R13 come from the same choice.

Attempts
--------

* **R15a.** R13c's placement and tree settings with corner modes in the
  tree stage, routing and routed repair, no hold asks, and ``in_header``
  asked for 40 ps more setup after the tree (R14e's constraints). Setup
  and output setup met (+1.5 ps); hold at FF -27.0 ps on 1,193 endpoints,
  ``in_header[95]`` into slice 0, since the repair padded those inputs
  against the late head register.
* **R15b.** R15a with the constraints read again after the parasitics of
  each repair (placement estimate after the tree, global route estimate
  in routing, extraction in the routed repair). The tree stage's database
  came out unchanged; routing ended at -95.8 ps against R15a's -29.1 ps,
  and the routed repair at -77.3 ps on ``ready_select`` into
  ``out_header`` (the flow's report). Not judged by sign-off.
* **R15c.** R15a with the constraints read again only after extraction
  in the routed repair. Since extraction does not move the choice, its
  repair saw what R15a's saw, and sign-off read R15a's figures (hold -27.3
  ps at FF).
* **R15e.** R15c reading the routed SPEF before the constraints in the
  routed repair. The repair now started from sign-off's view (its own
  report: setup -77.0 ps, hold -40.6 ps) and ended at -18.4 ps and +0.3 ps.
  Sign-off:

  .. code-block:: text

     fail hold/func/FF: -0.002337 ns (at least 0), in_header[50] to u_slice0/hdr_in_data[50]; 277 of 25711 endpoints miss
     fail hold/shift/FF: -0.000719 ns (at least 0), in_header[50] to u_slice0/hdr_in_data[50]; 17 of 25707 endpoints miss
     fail setup/func/SS: -0.03386 ns (at least 0), in_header[1745] to u_slice3/hdr_in_data[209]; 113 of 25719 endpoints miss

  Output setup and ``out_ready`` met. On ``in_header[1745]`` sign-off's
  reference is 25.0 ps later than the flow's (a key register against a
  dispatch register: sign-off's clock arrivals in the regions' trees come
  later), and the long wire into slice 3, which ends in a hold cell
  (``HB2xp67``), takes 144.9 ps against the flow's 107.6 ps.
* **R15g.** R15e with ``in_header`` asked for 70 ps more setup and 5 ps
  more hold in the repairs after the tree. The flow's final report ends at
  -45.9 ps, all 40 of its worst paths on ``in_header`` into slices 1 and 3,
  so the paths did not get faster, and we did not run sign-off on it.
* **R15h.** R15e with the smallest delay cell only (``HB1xp67``) for the
  top's hold repairs, so that the far slices' inputs get finer padding than
  R15e's ``HB2xp67``. The flow's final report ends at -20.8 ps (TNS -0.77
  ns against R15e's -1.49 ns), still on ``in_header`` into slices 1 and 3,
  with 32,484 hold cells. Not judged by sign-off; this layout ran with 4
  threads beside the release runs.
* **R15d and R15f.** R14e's tree with R15c's and R15e's repairs. R15f's
  final report: -34.2 ps from slice 0 into the key registers (with the
  flow's 25 ps of extra uncertainty there), -27.9 ps from ``out_ready``
  into the ready flops, -26.4 ps on ``in_header``. Not judged by sign-off.

Results
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup at SS
     - Hold at FF
     - Output setup
     - Hold cells
   * - R13c (T8)
     - -1.5 ps, 1 endpoint
     - met
     - -1.3 ps, 1
     - 27,032
   * - R15a
     - met (+1.5 ps)
     - -27.0 ps, 1,193
     - met
     - 23,455
   * - R15e
     - -33.9 ps, 113
     - -2.3 ps, 277
     - met
     - 21,770
   * - R15h
     - not run (flow -20.8 ps)
     - not run
     - not run
     - 32,484
   * - R15g
     - not run (flow -45.9 ps)
     - not run
     - not run
     - 26,125

With one reference for the flow and sign-off, ``in_header`` into the
slices has a narrow window. At FF a slice pin holds data 131 ps after the
slice's clock pin (the slice's Liberty), and the top's reference comes
about 80 ps after the taps, so each path needs about 60 ps at FF; at SS
the same path may take about 155 ps, and the wire to slices 1 and 3 takes
most of it. R13c meets setup there only because its repair counted from
the late head register, which the hold asks then made up for.

Power grid probe
----------------

T8's IR run (R13c) gives the current in every resistor of the VDD grid.
With the kit's sheet resistances and the strap widths of
``flow/pdn.tcl``, the wires lose 3.3 mW: M8 1.13 mW, M7 0.72 mW, M6 0.59
mW, M5 0.42 mW, M9 0.39 mW, M1 and M2 0.04 mW. Layout G1 put M8 at half its
pitch (5.4 um) and M9 at 2.0 um, the layer's widest, both layers carrying
power only. Placement came out different (54,436 against 54,770
components after placement), and its routed repair ended at -67.4 ps on
``out_ready`` into the ready flops, so G1 was dropped before its IR drop
was read.

Next
----

* The reference fix of R15e belongs in the flow once the ``in_header``
  window is met: a slice input stage that takes the header a cycle later
  at the slice edge, or taps that bring the slices' input registers later,
  would widen it.
* The 25 ps between sign-off's and the flow's clock arrivals in the
  regions' trees, and the long wires that sign-off times 35% slower, are
  extraction differences that no margin in the flow covered.
