Flat timing of runs R8 and R10
==============================

``make flat-timing`` and ``make flat-timing-shift``, run by ``make -j3
signoff`` in a clean checkout of commit ``475bedf``, on the final databases
of the slice (run R8, rebuilt unchanged) and the top (run R10): the netlists
``build/mau/6_final.v`` and ``build/mau_slice/6_final.v``, the SPEF
``build/mau/6_final.spef`` and ``build/mau_slice/6_final.spef`` (read once
under each of ``u_slice0`` to ``u_slice3``), and the constraints
``constraints/mau.sdc`` (function) and ``constraints/mau_shift.sdc`` (scan
shift, with ``scan_en`` and ``test_mode`` freed). The figures are copied
from each run's ``summary.txt`` and ``crossings.rpt``. All four runs passed
every check.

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
     - 624.2 ps
     - 421.7 ps
     - 624.2 ps
     - 421.7 ps
   * - ``clk`` skew (limit 120 ps at SS)
     - 104.4 ps
     - 47.6 ps
     - 104.4 ps
     - 47.6 ps
   * - ``cfg_clk`` insertion and skew
     - 591.5 ps, 15.4 ps
     - 396.1 ps, 11.0 ps
     - (no cfg_clk)
     - (no cfg_clk)
   * - top to slice
     - +7.01 ps
     - +3.41 ps
     - +1,408.94 ps
     - +13.60 ps
   * - slice to top
     - +5.31 ps
     - +27.68 ps
     - +3,296.31 ps
     - +27.68 ps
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
     - +2.15 ps
     - -9.70 ps
     - +1,155.52 ps
     - +0.49 ps

The top's own hold at FF of -9.70 ps runs from ``out_ready`` to
``u_out_stage.ready_free[1]``. The flat check reports it and leaves it to
the top's own sign-off, which times it against the port's hold budget.

Worst path through each slice port
----------------------------------

Function, over all four instances, in ps (``crossings.rpt``).
``act_slice`` is tied at the top and has no timed path.

.. list-table::
   :header-rows: 1

   * - Port
     - Setup at SS
     - Hold at FF
   * - ``act_hit``
     - +92.82
     - +93.23
   * - ``act_valid``
     - +60.08
     - +132.47
   * - ``act_word0``
     - +46.17
     - +64.02
   * - ``act_word1``
     - +89.21
     - +60.65
   * - ``hdr_in_data``
     - +7.01
     - +3.41
   * - ``hdr_in_enable``
     - +121.64
     - +135.41
   * - ``hdr_in_write``
     - +46.57
     - +100.78
   * - ``hdr_out_data``
     - +25.18
     - +27.68
   * - ``hit_index``
     - +56.77
     - +43.93
   * - ``hit_match``
     - +50.82
     - +69.28
   * - ``key_cand``
     - +5.31
     - +66.34
   * - ``key_sel``
     - +36.02
     - +48.17
   * - ``key_write``
     - +40.91
     - +190.85
   * - ``out_free``
     - +57.82
     - +96.48
   * - ``probe_entry_index``
     - +67.54
     - +82.60
   * - ``probe_entry_valid``
     - +91.89
     - +154.21
   * - ``probe_key``
     - +98.18
     - +53.96
   * - ``probe_row``
     - +107.93
     - +71.90
   * - ``probe_table``
     - +262.25
     - +99.64
   * - ``probe_tenant``
     - +135.00
     - +72.99
   * - ``probe_valid``
     - +83.96
     - +116.13
   * - ``probe_way``
     - +107.55
     - +124.80
   * - ``probe_write``
     - +127.73
     - +83.43
   * - ``rst_n``
     - +59.69
     - +88.49

Worst setup path between the levels (SS, excerpt of ``crossing_paths.rpt``):

.. code-block:: text

   Startpoint: in_header[924] (input port clocked by clk)
   Endpoint: u_slice1/west[412]$_DFF_P_
        1   14.15   42.55   43.78  290.20 ^ clock_tap_3/Y (INVx11_ASAP7_75t_L)
                           300.00  875.32 v input external delay
                    19.91    0.11 1135.54 v u_slice1/west[412]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                           709.00  709.00   clock clk (rise edge)
        1   13.32   38.36   35.71  938.70 ^ clock_tap_2/Y (INVx11_ASAP7_75t_L)
                                            u_slice1/clk (mau_slice)
                                     7.01   slack (MET)

The port budget of ``in_header`` counts from the mean clock arrival of the
top's port registers, and the slice's register is clocked from its tap. The
top's own sign-off reads the same crossing through the slice's Liberty view
and misses it (run record R10).
