Release 1.1
===========

Release 1.1 is commit ``e6de317`` (tag ``v1.1``), whose layouts are run
R11 for the slice and run R12c for the top, the best routed databases of
both levels. The commits after it change records, documents and the order
of ``make signoff`` only. The slice is signed off; the top is **not**.

Release 1.0 (``475bedf``, tag ``v1.0``, :doc:`release_1_0`) carried runs
R8 and R10, and its top was never run under the release bars.

Clean checkout
--------------

``main`` at ``e6de317`` was cloned into a new folder, ``build`` was linked
to an empty folder under ``/var/cache``, and we ran::

   make -j3 signoff THREADS=8 JOBS_mau_slice=4 JOBS_mau=8

from 14:02 to 16:43 (2 hours 41 minutes, 19.5 GB at its peak). It
synthesized and laid out both levels, wrote their views, and ran the
sign-off command on each level and the project's own checks side by side.
Both final netlists and the top's final database are byte for byte those
of R11 and R12c (SHA-256 of ``6_final.v`` and ``6_final.odb``).

The release runs (``signoff run ... --release``) ran afterwards in a second
clone of the same commit, inside the project's folder so that the lock
check compares the locked limits, reading the same build folder. The
first clone stood outside it, and there the lock check was N/A; a run of
the lock check alone in the second clone passed for the top (``--only
lock``, 2 of 2 items), and ``signoff lock`` passed.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - S9
     - ``signoff run signoff/mau_slice.toml -j 4`` (within ``make -j3 signoff``)
     - SIGNOFF PASS mau_slice: 28 passed; not applicable: lock (outside
       the project's folder), frozen, antenna, rebuilt, levels, faults
   * - T7
     - ``signoff run signoff/mau.toml -j 8`` (within ``make -j3 signoff``)
     - SIGNOFF FAIL mau (not signed off): 24 passed; failed: levels,
       record; open: ir, slack, clocks; not applicable: lock, frozen,
       antenna, rebuilt, faults. See below: levels and record failed
       because the top ran beside the slice.
   * - S9r
     - ``signoff run signoff/mau_slice.toml --release -j 3``
     - SIGNOFF PASS mau_slice: 29 passed (lock and record among them);
       not applicable: frozen, antenna, rebuilt, levels, faults (16:44 to
       18:11; a first start was stopped by the kernel for want of memory
       beside two top runs and was started again)
   * - T7r
     - ``signoff run signoff/mau.toml --release -j 8``
     - SIGNOFF FAIL mau (not signed off): 27 passed; failed: ir, slack,
       clocks; not applicable: frozen, antenna, rebuilt, faults (16:02 to
       18:10; a first start was stopped by the kernel for want of memory
       and was started again)
   * - own checks
     - ``make own-checks`` (within ``make -j3 signoff``)
     - failed, each on a listed miss: ``check-floorplan`` (9 and 11
       checks), ``flow-check`` (misses under their pending rows),
       ``check-final`` (SLVT 18.4% and 20.4%), ``scan-shift`` (4 and 16
       chains) and ``reset-x`` passed; ``flat-timing`` failed 2 of 12
       checks at SS (``clk`` skew 120.4 ps, slice to top -7.53 ps) and
       passed 8 of 8 at FF; ``flat-timing-shift`` failed 1 of 10 at SS
       (the same skew) and 1 of 8 at FF (hold from top to slice -7.58 ps)
   * - hand-off
     - ``make handoff``
     - built in 10 s: GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF
       and the SDCs by mode for each level, with manifests naming commit
       ``e6de317b3246855c92c687ea19d2ab8572cdb1ad``, run "R11 (slice) and
       R12c (top), release 1.1" and stage ``6_final``

T7: the top beside the slice
----------------------------

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
         fail mau_slice: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       20 of 21 items passed, 0 s
         fail power_mw: 92.217, recorded as 307.29 (within 6.15)
   OPEN  ir           1 of 2 items passed, 8611 s
         fail drop/VDD: 2.1173 % (at most 2), 14.8 mV at u_lookup.g_context[1].u_context.u_macro (21.46, 310.416)

The top's power counts each slice with the power of the slice's own run,
and its levels check needs that run's verdict ('Run it whole, then the
top', ``signoff help levels``). From an empty build folder, with both
runs started together, the top's power check found no slice run: 92.2 mW
against T6's 307.3 mW, the difference being four times the slice's 53.8
mW, so its IR figures (2.12% VDD, VSS met) are not the design's, and its
levels check failed. Release 1.0 did not show it, since its top was run
again alone. ``make signoff`` now runs the top after the slice
(``signoff-levels`` in the ``Makefile``); that order was not run again
from a clean checkout.

The other items of T7 are those of T6, figure for figure: setup -22.6 ps,
output setup -2.8 ps, hold on ``out_ready`` -10.9 ps at FF, port skew
61.9 ps at SS, each under its pending row.

T7r: the top under the release bars
-----------------------------------

Under the release bars nothing may be open, so each item that the
pending list holds open fails. T7r ran after the slice's S9 had ended, and
its levels, power (307.3 mW) and record checks passed; lock passed too.

.. code-block:: text

   FAIL  slack        30 of 36 items passed, 3014 s
         fail setup/func/SS: -0.022582 ns (at least 0), u_slice0/key_cand[156] to u_lookup.key_container[4][28]$_DFF_P_/D; 37 of 25719 endpoints miss
         fail output_setup/func/SS: -0.002803 ns (at least 0), u_out_stage.ready_select[39]$_DFF_P_/QN to out_header[1265]; 7 of 2111 endpoints miss
         fail hold/func/TT: -0.003492 ns (at least 0), out_ready to u_out_stage.ready_valid0$_DFF_P_/D; 7 of 25711 endpoints miss
         fail hold/func/FF: -0.010874 ns (at least 0), out_ready to u_out_stage.ready_valid0$_DFF_P_/D; 10 of 25711 endpoints miss
         fail hold/shift/TT: -0.001329 ns (at least 0), out_ready to u_out_stage.ready_valid0$_DFF_P_/D; 1 of 25707 endpoints miss
         fail hold/shift/FF: -0.01111 ns (at least 0), out_ready to u_out_stage.ready_valid0$_DFF_P_/D; 17 of 25707 endpoints miss
   FAIL  clocks       10 of 13 items passed, 6918 s
         fail port_skew/func/SS/clk: 0.061947 ns (at most 0.03545), u_out_stage.g_head[2].data1[130]$_DFF_P_/CLK at 0.4497, mean 0.5116; 2182 of 4219 port registers over
         fail port_skew/func/TT/clk: 0.04604 ns (at most 0.03545), ...; 841 of 4219 port registers over
         fail port_skew/func/FF/clk: 0.038164 ns (at most 0.03545), u_out_stage.g_head[0].data1[149]$_DFF_P_/CLK at 0.3881, mean 0.35; 159 of 4219 port registers over
   FAIL  ir           0 of 2 items passed, 7176 s
         fail drop/VDD: 2.7814 % (at most 2), 19.5 mV at hold53332 (16.011, 52.11)
         fail drop/VSS: 2.522 % (at most 2), 17.7 mV at hold52707 (15.957, 525.96)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL mau (not signed off): 27 passed; failed: ir, slack, clocks; not applicable: frozen, antenna, rebuilt, faults

Each figure is T6's. The release is made with these items open.

Flat timing
-----------

``make flat-timing`` and ``make flat-timing-shift`` in the clean checkout
gave R12c's figures (:doc:`flat_timing_r12`): at SS ``clk`` insertion
601.4 ps (limit 650 ps) and skew 120.4 ps (limit 120 ps), setup top to
slice +1.28 ps and slice to top -7.53 ps; at FF hold +16.83 ps and +43.10
ps; in scan shift at FF hold from top to slice -7.58 ps.

Failed or unchecked
-------------------

* The top is not signed off: setup -22.6 ps (slice 0's key select into
  the top's key register), output setup -2.8 ps, hold on ``out_ready``
  -10.9 ps at FF and -3.5 ps at TT (-11.1 ps and -1.3 ps in scan shift),
  port skew 61.9 ps at SS against 35.45 ps, IR drop 2.78% on VDD and
  2.52% on VSS against 2.0% (T6), each with its cause in
  ``signoff/pending``.
* Flat timing: ``clk`` skew 120.4 ps, slice to top setup -7.53 ps, and
  hold from top to slice in scan shift at FF -7.58 ps.
* T7's levels and record checks, and its power and IR figures, which the
  order of the two runs spoilt; T6 and T7r are the top's figures.
* ``make signoff`` with the two runs in order was not repeated from a
  clean checkout.
* The drc deck runs on a sample of windows, so markers may stand outside
  those drawn.
* The SRAM macros have typical-only views, so every figure through a macro,
  and the power and IR figures, are estimates.
