Flat timing of run R12c
=======================

``make flat-timing-ss`` and ``make flat-timing-ff`` (OpenSTA, 3 threads
each, side by side) on the final databases of the slice (run R11, unchanged
in R12) and the top (run R12c, commit ``2c7751a``): the netlists
``build/mau/6_final.v`` and ``build/mau_slice/6_final.v``, the SPEF
``build/mau/6_final.spef`` and ``build/mau_slice/6_final.spef`` (read once
under each of ``u_slice0`` to ``u_slice3``), and the constraints
``constraints/mau.sdc``, and in scan shift the same checks with
``constraints/mau_shift.sdc`` (the two corners of ``make
flat-timing-shift``, run one after the other with ``scan_en`` and
``test_mode`` freed, into ``build/flat_timing_r12c/shift``). The figures
are copied from each run's ``summary.txt`` and ``crossings.rpt``.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Function, SS (setup)
     - Function, FF (hold)
     - Shift, SS (setup)
     - Shift, FF (hold)
     - R11 as landed, function, SS
   * - ``clk`` insertion (limit 650 ps at SS)
     - 601.4 ps
     - 418.8 ps
     - 601.4 ps
     - 418.8 ps
     - 697.5 ps
   * - ``clk`` skew (limit 120 ps at SS)
     - **120.4 ps, fails**
     - 83.3 ps
     - **120.4 ps, fails**
     - 83.3 ps
     - 179.4 ps
   * - ``cfg_clk`` insertion and skew
     - 558.3 ps, 12.7 ps
     - 384.4 ps, 8.6 ps
     - (no cfg_clk)
     - (no cfg_clk)
     - 
   * - top to slice
     - +1.28 ps
     - +16.83 ps
     - +1,332.61 ps
     - **-7.58 ps, fails**
     - -33.11 ps
   * - slice to top
     - **-7.53 ps, fails**
     - +43.10 ps
     - +3,283.47 ps
     - +43.10 ps
     - -64.65 ps
   * - slice to slice
     - no such path
     - no such path
     - no such path
     - no such path
     - 
   * - inside a slice (not judged here)
     - +5.80 ps
     - +10.05 ps
     - +3,296.80 ps
     - +10.05 ps
     - 
   * - inside the top (not judged here)
     - +0.82 ps
     - +4.57 ps
     - +1,217.95 ps
     - -19.84 ps
     - 

In the function, SS fails two of 12 checks and FF passes all 8. In scan
shift, SS fails the skew alone (one of 10) and FF fails hold from top to
slice (one of 8): ``in_header[1212]`` into ``u_slice2/west[188]``, which
meets by 16.83 ps in the function, misses by 7.58 ps against the shift
constraints' port budgets. The top's own hold in shift at FF (-19.84 ps,
``out_ready`` into ``u_out_stage.ready_valid0``) is reported and left to
the top's sign-off, which lists it (``hold/shift/FF``). The skew runs from
``u_dispatch.probe_tenant[19]`` (481.0 ps, in the region of the output
stage's ready flops) to ``u_out_stage.g_head[0].data1[149]`` (601.4 ps, the
south end of the east strip), both the top's own registers; the tree
stage's estimates of the regions ran 16 to 40 ps high (run record R12).

The same checks on R12a, before the flow's port hold change, met skew at SS
(119.9 ps) and slice to top (+4.68 ps), and at FF top to slice (+6.96 ps);
there both runs failed only the check ``unchanged``, because the build's
file dates were set during them (run record R12); on R12b they failed skew (122.3 ps), slice to
top (-25.70 ps) and hold from top to slice at FF (-7.25 ps).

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
     - +71.31
     - +68.72
   * - ``act_valid``
     - +67.35
     - +99.46
   * - ``act_word0``
     - +51.96
     - +35.89
   * - ``act_word1``
     - +56.68
     - +37.22
   * - ``hdr_in_data``
     - +1.28
     - +16.83
   * - ``hdr_in_enable``
     - +184.36
     - +82.87
   * - ``hdr_in_write``
     - +91.35
     - +39.53
   * - ``hdr_out_data``
     - +58.05
     - +43.10
   * - ``hit_index``
     - +35.59
     - +97.83
   * - ``hit_match``
     - +12.71
     - +142.14
   * - ``key_cand``
     - -7.53
     - +129.35
   * - ``key_sel``
     - +62.56
     - +35.35
   * - ``key_write``
     - +55.29
     - +146.12
   * - ``out_free``
     - +129.40
     - +41.79
   * - ``probe_entry_index``
     - +87.28
     - +54.75
   * - ``probe_entry_valid``
     - +141.65
     - +111.73
   * - ``probe_key``
     - +166.01
     - +22.40
   * - ``probe_row``
     - +121.86
     - +31.92
   * - ``probe_table``
     - +321.11
     - +40.39
   * - ``probe_tenant``
     - +237.56
     - +33.61
   * - ``probe_valid``
     - +84.10
     - +35.61
   * - ``probe_way``
     - +204.02
     - +67.18
   * - ``probe_write``
     - +283.64
     - +33.43
   * - ``rst_n``
     - +90.10
     - +57.68

Worst setup path between the levels (SS, excerpt of ``crossing_paths.rpt``):

.. code-block:: text

   Startpoint: u_slice0/key_select[7]$_DFF_P_
   Endpoint: u_lookup.key_container[1][12]$_DFF_P_
        1   14.00   41.88   42.21  298.41 ^ clock_tap_3/Y (INVx11_ASAP7_75t_L)
        1    3.08   40.84   33.78  535.22 ^ u_slice0/u_key_select_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
                    24.08    1.57  571.20 ^ u_slice0/key_select[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                    16.99    0.04 1153.15 v u_lookup.key_container[1][12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
        1    0.60   13.89   52.10  960.24 ^ clock_region_root_424838_delay24865/Y (BUFx4_ASAP7_75t_L)
        1    5.85   75.68   55.39 1094.98 ^ u_lookup.u_key_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
                    20.71    0.88 1149.52 ^ u_lookup.key_container[1][12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The slice's key select register is clocked at 571.2 ps and the top's key
register at 440.5 ps (1149.52 - 709), 130.7 ps earlier, which the 517 ps of
the path from slice 0 to the band's west end cannot spare.
