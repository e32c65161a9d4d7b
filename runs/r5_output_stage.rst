R5: output stage at the top, gated config clock
===============================================

R5 is the first layout of both levels after the architecture changes of
the Specification's Output handshake and Clocks sections (design review
rows 14 to 16), with the slice's clock tree of R4 and the top's chains
started in the slices. Both levels were built from synthesis to the final
database and views at 8 threads in 8 min 43 s.

Failing lines before
--------------------

Flat timing of R3 at SS and the sign-off runs S3 and T2::

    FAIL setup_top_to_slice: worst -141.86 ps, out_ready -> u_slice3/u_out_buffer.g_select[2].select_flop$_SDFFE_PP0P_/D
    FAIL insertion_clk: 691.0 ps at u_slice1/u_match.lookup_tag[81]$_DFF_P_/CLK, limit 650, over 71714 sinks
    fail setup/func/SS: -0.0762 ns ... in_valid to u_slot_gate.u_icg/ENA (T2)

Changes
-------

* The head registers, the output mux and its 65 select copies moved into
  ``u_out_stage`` at the top. Its 72 flops that see ``out_ready`` in their
  own cycle are placed in a 12 um exclusive region at the pin. The slices
  keep their FIFOs, offer the entry at the read pointer and pop on a free
  flop of the output stage. The latency is 14.
* The slot data register loads from registered state only, so ``in_valid``
  no longer reaches a clock-gate enable.
* ``cfg_clk`` comes from a clock gate on ``clk`` that passes every other
  pulse. It hangs on the branch that clocked the divider.
* The flat timing script now also reports the worst path through each slice
  port, so that every crossing shows, not only the class's worst 20 paths.
  On the layout of R3 this found misses that the class lists had hidden:
  ``hdr_in_data`` -102.9 ps, ``hit_index`` -25.5 ps, ``hit_match`` -19.8 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R3 (or S3, T2)
     - R5
   * - Slice setup after the routed repair (flow, SS)
     - -54.8 ps
     - +0.5 ps
   * - Slice hold after the routed repair (flow)
     - +9.9 ps
     - +9.8 ps
   * - Top setup after the routed repair (flow, SS)
     - -77.7 ps
     - -190.3 ps, on ``scan_en`` into the slices, which the functional
       mode holds at 0
   * - Top setup, sign-off slack check (SS)
     - -76.2 ps, 1,506 endpoints (T2)
     - -176.3 ps, 918 endpoints
   * - Top output setup and minimum period (sign-off)
     - -24.9 ps and -14.9 ps (T2)
     - met (+4.0 ps and +23.2 ps)
   * - Flat ``clk`` insertion and skew (SS)
     - 691.0 ps, 106.7 ps
     - 629.4 ps, 113.1 ps
   * - Flat setup, top to slice and slice to top (SS)
     - -141.9 ps, -48.4 ps
     - -36.4 ps, -15.9 ps
   * - Top synthesized cells
     - 15,716
     - 22,040
   * - Slice synthesized cells
     - 48,868
     - 46,893

The top's sign-off misses of R5 by endpoint group (SS, functional mode):

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints
     - Worst (ps)
   * - ``out_ready`` to the output stage's select, valid and free flops
     - 72
     - -176.3
   * - ``in_header`` to slices 1 and 3
     - 805
     - -83.1
   * - ``scan_in`` to the slices' ``scan_in`` pins
     - 8
     - -70.1
   * - hit index to the action banks' address pins
     - 3
     - -24.3
   * - slices 0 and 1 ``key_cand`` to the key container registers
     - 27
     - -22.2
   * - ``slot_stage`` to a slice's ``key_sel``, and a slice's ``rst_n``
     - 2
     - -16.0

Diagnosis
---------

* ``out_ready``. The fence holds every loaded flop within 13 um of the pin,
  but the register tree reached the fence over long wires from the band's
  centre. At SS the flops were clocked 112 ps ahead of the top's mean
  arrival, and at FF 62 ps behind it. The hold repair at FF then put eight
  buffers (187 ps at SS) on ``out_ready``. Without them the path would meet
  by about 19 ps.
* ``in_header`` to slices 1 and 3 crosses slices 0 and 2 on M6, and the top's
  180 ps share holds the port buffer and about 190 um of wire. Inside the
  slice the west register's inputs carry hold delay cells of about 80 ps at
  SS.
* ``scan_in`` had the 300 ps functional budget at the top's port and again at
  the slice's pin, which left the top no time for the wire once the chains
  start in the slices.

The next run gives the fenced flops a clock root of their own, whose tree
is balanced by the root tree like a clock gate's, and gives ``scan_in`` a
100 ps budget at the top's port, since nothing reads it in function.

R6 and R7: a clock root for the output stage
--------------------------------------------

R6 puts the 72 fenced flops on a root buffer of their own at the fence,
whose tree is built with the gated trees before the root tree, and gives
``scan_in`` 100 ps at the top's port. R7 adds a chain of four BUFx16f
repeaters from the register root to that root, 50 um apart, so that the
feed is cells rather than one long wire. The figures are the top's own
timing of the final database with extracted parasitics and the functional
SDC (SS), read by a script outside the flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - R5
     - R6
     - R7
   * - ``out_ready`` into the select copies
     - -168.3 ps (flow), -176.3 ps (sign-off)
     - -91.0 ps
     - -179.8 ps
   * - ``in_valid`` into the credit and slot registers
     - met
     - -1.0 ps
     - -128.1 ps
   * - ``in_header`` to slices 1 and 3
     - -83.1 ps (sign-off)
     - -78.2 ps
     - -65.2 ps
   * - TNS
     - -27.4 ns (sign-off)
     - -44.8 ns
     - -44.6 ns

In R6 the fenced flops were still clocked 131 ps ahead of the mean at SS,
and seven hold buffers remained on ``out_ready``. In R7 the repeaters
brought the flops level with the mean in the tree stage's estimate
(692.6 ps against 689.8 ps), but after routing the path was as bad as in
R5 and the ``in_valid`` registers lost 128 ps. R7 is not kept. The output
stage's clock is still open: it needs a feed whose delay follows the
registers' mean at both SS and FF, which neither the root tree nor the
repeaters gave.

S4: the slice's whole sign-off run
----------------------------------

S4 ran on the slice of R5 with the shift hold budgets of the functional
mode, in 33 min. 27 checks passed, among them slack (setup +5.9 ps at SS),
DRC, LVS, IR, power (53.6 mW), gate-level simulation, crossings, mutants,
clocks and sdc::

    SIGNOFF FAIL mau_slice (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults
    fail port_buffers: 1 ports meet logic with no buffer or pad between: act_word0[206]

``record`` failed only because the figures of S3 were still recorded. The
port buffer of ``act_word0[206]`` was removed by repair before detailed
routing; port buffers are now kept as placed (run R8).
