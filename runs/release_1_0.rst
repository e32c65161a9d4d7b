Release 1.0
===========

Release 1.0 is commit ``475bedf``, whose layouts are run R8 (slice) and
run R10 (top). The commits after it change records and documents only.
The design is not signed off at either level.

Clean checkout
--------------

``main`` at ``475bedf`` was cloned into a new folder, ``build`` was linked
to an empty folder under ``/var/cache``, and we ran::

   make -j3 signoff THREADS=8 JOBS_mau_slice=4 JOBS_mau=8

It synthesized and laid out both levels, wrote their views, and ran the
sign-off command on each level and the project's own checks side by side.
Both final netlists are byte for byte those of runs R8 and R10 (same
SHA-256 of ``6_final.v``). The top's sign-off run was killed by the kernel
for want of memory 33 minutes in, when a CI run was started on the same
machine, and ``make`` ended with ``Error 2``. The top's run was then
repeated alone in the same checkout with ``make signoff-mau JOBS_mau=8``
(run T4), and the slice's run of ``make -j3 signoff`` stands as run S6.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - S6
     - ``signoff run signoff/mau_slice.toml -j 4``
     - SIGNOFF OPEN mau_slice (not signed off): 28 passed; open: drc;
       not applicable: frozen, antenna, rebuilt, levels, faults
   * - T4
     - ``signoff run signoff/mau.toml -j 8``
     - SIGNOFF FAIL mau (not signed off): 24 passed; failed: clocks, record; open: ir, drc, slack, levels; not applicable: frozen, antenna, rebuilt, faults (2 hours). clocks failed only on the stale pending row of the FF port skew, which now passes (row removed); record failed on setup_slack_ns -0.03572 against -0.073026 recorded from T3, as T4 ran without --record; power 300.2 mW
   * - release, slice
     - ``signoff run signoff/mau_slice.toml --release -j 4``
     - SIGNOFF FAIL mau_slice (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults
   * - release, top
     - ``signoff run signoff/mau.toml --release``
     - not run: one top run needs about two hours and most of the
       machine's memory, and the second would not have ended within the
       session
   * - own checks
     - ``make own-checks`` (within ``make -j3 signoff``)
     - all pass: ``check-floorplan`` (9 and 11 checks), ``flow-check``
       (misses listed in the pending list), ``check-final`` (SLVT 18.4% and
       16.6%), ``flat-timing`` and ``flat-timing-shift`` (12, 8, 10 and 8
       checks), ``scan-shift`` (4 and 16 chains), ``reset-x``
   * - hand-off
     - ``make handoff HANDOFF_RUN="R8 (slice) and R10 (top), rebuilt
       for release 1.0"``
     - built: GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF and the
       SDCs by mode for each level, with manifests naming commit
       ``475bedf76352791859b54d2592cb08867424a5ff`` and stage ``6_final``;
       T4's macros check passed on the slice's LEF and Liberty views

The slice's drc item, as S5 read it:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 2966 s
         fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1
         along the direction perpendicular to the M1 length' at (12.45, 94.09)
         in mau_slice, (162.24, 27.68) in mau_slice; stock blocks have none

T4's open items:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 2465 s
         fail rule/V0.M1.AUX.3: 2 ... at (82.37, 506.41) in mau, (179.52, 559.87) in mau
   OPEN  ir           0 of 2 items passed, 2893 s
         fail drop/VDD: 2.5006 % (at most 2), 17.5 mV at load_slew34646 (200.502, 570.51)
         fail drop/VSS: 2.204 % (at most 2), 15.4 mV at clkbuf_leaf_14__14656_ (386.964, 19.98)
   OPEN  slack        35 of 36 items passed, 3078 s
         fail setup/func/SS: -0.03572 ns (at least 0), in_header[1796] to u_slice3/hdr_in_data[260];
         238 of 25666 endpoints miss, by 1.743 ns in all
   PASS  macros       15 of 15 items passed, 4842 s

The passed checks of T4 were lock, size, structure, design, equiv, bench,
coverage, gatesim, rtl, lvs, mutants, crossings, power, grid, placement,
parasitics, electrical, corners, macros, constrained, routing and goals,
with the remaining items of the 24.

Flat timing
-----------

Flat timing passed every check at SS and FF in both modes: ``clk``
insertion 624.2 ps (limit 650 ps) and skew 104.4 ps (limit 120 ps) at SS,
setup between the levels +7.01 ps and +5.31 ps at SS, hold +3.41 ps and
+27.68 ps at FF. The summary and the worst path through each slice port
are in the record Flat timing of runs R8 and R10.

Failed or unchecked
-------------------

* drc of the slice, and so of the top: rule V0.M1.AUX.3.
* Top setup at SS in its own sign-off, -35.7 ps on ``in_header`` into the
  slices, which flat timing meets.
* Top IR drop, 2.50% on VDD and 2.20% on VSS against 2.0%.
* The levels check of the top, while the slice is not PASS.
* T4's record check (figures in runs/signoff.csv are T3's) and its clocks
  check on the stale port skew row; both need a new whole top run.
* ``signoff run --release`` at the top was not run.
* The drc deck runs on a sample of windows (72 of the slice's 360), so
  other markers of the same rule may stand outside those drawn.
* The SRAM macros have typical-only views, so every figure through a macro,
  and the power and IR figures, are estimates.
