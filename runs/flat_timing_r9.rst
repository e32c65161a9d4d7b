Flat timing of runs R8 and R9
=============================

``make flat-timing`` and ``make flat-timing-shift`` on the final databases
of the slice (run R8) and the top (run R9): the netlists
``build/mau/6_final.v`` and ``build/mau_slice/6_final.v``, the SPEF
``build/mau/6_final.spef`` and ``build/mau_slice/6_final.spef`` (read once
under each of ``u_slice0`` to ``u_slice3``), and the constraints
``constraints/mau.sdc`` (function) and ``constraints/mau_shift.sdc`` (scan
shift, with ``scan_en`` and ``test_mode`` freed). The figures below are
copied from each run's ``summary.txt`` and ``crossings.rpt``.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Function, SS (setup)
     - Function, FF (hold)
     - Shift, SS (setup)
     - Shift, FF (hold)
   * - ``clk`` insertion (limit 650 ps at SS)
     - 653.3 ps, fail
     - 446.7 ps
     - 653.3 ps, fail
     - 446.7 ps
   * - ``clk`` skew (limit 120 ps at SS)
     - 135.1 ps, fail
     - 73.8 ps
     - 135.1 ps, fail
     - 73.8 ps
   * - ``cfg_clk`` insertion and skew
     - 621.6 ps, 10.6 ps
     - 408.9 ps, 15.4 ps
     - (no cfg_clk)
     - (no cfg_clk)
   * - top to slice
     - +7.34 ps
     - -7.09 ps, fail
     - +1,409.83 ps
     - +13.11 ps
   * - slice to top
     - -24.00 ps, fail
     - +30.08 ps
     - +3,267.00 ps
     - +30.08 ps
   * - slice to slice
     - no such path
     - no such path
     - no such path
     - no such path
   * - inside a slice (not judged here)
     - +5.80 ps
     - +10.05 ps
     - +3,296.80 ps
     - +10.05 ps
   * - inside the top (not judged here)
     - -21.02 ps
     - -21.08 ps
     - +1,254.11 ps
     - -0.88 ps

The first shift run held ``scan_en`` and ``test_mode`` at 1 and failed its
clock check: 71,009 of 72,542 clock pins had no propagated clock, since
OpenSTA passes no rising edge through a clock gate whose test enable is held
at 1. The shift runs above free both ports, so that every scan flop's shift
and functional inputs are timed at the 4,000 ps shift clock.

Worst path through each slice port
----------------------------------

Function, over all four instances, in ps (``crossings.rpt``):

.. list-table::
   :header-rows: 1

   * - Port
     - Setup at SS
     - Hold at FF
   * - ``hdr_in_data``
     - +7.34
     - -7.09
   * - ``hdr_in_enable``, ``hdr_in_write``
     - +94.93, +51.79
     - +160.09, +99.44
   * - ``key_sel``, ``key_write``
     - +72.26, +66.69
     - +70.99, +195.09
   * - ``key_cand``
     - +9.56
     - +63.73
   * - ``probe_*`` (worst)
     - +46.05
     - +63.62
   * - ``hit_index``, ``hit_match``
     - +49.44, +59.78
     - +34.86, +59.02
   * - ``act_valid``, ``act_hit``
     - +70.13, +86.69
     - +136.83, +80.22
   * - ``act_word0``, ``act_word1``
     - +83.36, +94.89
     - +76.40, +59.60
   * - ``hdr_out_data``
     - -24.00
     - +30.08
   * - ``out_free``
     - +91.24
     - +122.23
   * - ``rst_n``
     - +37.12
     - +102.58

``act_slice`` is tied at the top and has no timed path.

Worst setup path between the levels (SS, excerpt of ``crossing_paths.rpt``):

.. code-block:: text

                                   u_slice0/hdr_out_data[311] (mau_slice)
     1  0.74  28.06  79.14   887.37 v hold26842/Y (HB4xp67_ASAP7_75t_L)
     1  0.52  20.85  60.25   947.62 v hold41916/Y (HB3xp67_ASAP7_75t_L)
     1  0.74  19.21  43.30   990.92 v hold41917/Y (HB2xp67_ASAP7_75t_L)
     1  0.85  29.48  80.49  1071.41 v hold45368/Y (HB4xp67_ASAP7_75t_L)
     1  0.78  28.65  82.40  1153.81 v hold49311/Y (HB4xp67_ASAP7_75t_L)
     2  1.43  37.12  89.02  1242.83 v hold26843/Y (HB4xp67_ASAP7_75t_L)
                  37.12   0.08  1242.90 v u_out_stage.g_head[0].data1[311]$_DFF_P_/D
     ...
     1  1.85  26.15  23.62  1071.48 ^ u_out_stage.g_head[0].u_head1_gate.u_icg/GCLK
                  19.17   1.74  1223.48 ^ u_out_stage.g_head[0].data1[311]$_DFF_P_/CLK
                               -24.00   slack (VIOLATED)

Reading
-------

The top's registers are clocked later than the slices': at SS the latest
top register sees ``clk`` at 653.3 ps and the earliest slice macro at
518.2 ps. Paths from a slice into the top's head registers therefore carry
hold delay cells (about 435 ps of SS delay on the path above, for a hold
slack of +30 ps at FF on the worst bit), and paths from the top's ports into
the slices lose the same skew. The fix is a top register tree as early as
the slices' sinks, or slice taps later by the same amount with the head
registers on an earlier branch; neither was tried in this session.
