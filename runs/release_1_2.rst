Release 1.2
===========

Release 1.2 is commit ``01b9476`` (tag ``v1.2``), whose layouts are run
R11 for the slice and run R13c for the top. It repeats release 1.1's
procedure with ``make signoff`` running the top after the slice, which
release 1.1 had run side by side (:doc:`release_1_1`). The slice is signed
off; the top is **not**.

Clean checkout
--------------

``main`` at ``01b9476`` was cloned into a new folder beside the project's,
so that the lock check compares the locked limits, ``build`` was linked to
an empty folder under ``/var/cache``, and we ran::

   make signoff THREADS=8 JOBS_mau_slice=4 JOBS_mau=8

from 00:32 to 05:00 (4 hours 28 minutes, 19.1 GB at its peak). It
synthesized and laid out both levels, wrote their views, ran the sign-off command on the slice and then on the top,
and then the project's own checks. Both final netlists and final databases
are byte for byte those of R11 and R13c on ``main``'s build (SHA-256 of
``6_final.v`` and ``6_final.odb``); the GDS files' hashes differ, and
we did not compare them further.

The release runs (``signoff run ... --release``) ran in the same clone:
the top's (T9r) once the slice's run S10 had ended, beside T9, and the
slice's (S10r) after T9 had ended.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - S10
     - ``signoff run signoff/mau_slice.toml -j 4`` (within ``make signoff``)
     - SIGNOFF PASS mau_slice: 29 passed (lock among them); not
       applicable: frozen, antenna, rebuilt, levels, faults
   * - T9
     - ``signoff run signoff/mau.toml -j 8`` (within ``make signoff``,
       after S10)
     - SIGNOFF OPEN mau (not signed off): 27 passed, levels and record
       among them; open: ir, slack, clocks; not applicable: frozen,
       antenna, rebuilt, faults
   * - T9r
     - ``signoff run signoff/mau.toml --release -j 6``
     - SIGNOFF FAIL mau (not signed off): 27 passed, lock, levels, power
       and record among them; failed: ir, slack, clocks; not applicable:
       frozen, antenna, rebuilt, faults (02:49 to 05:04, beside T9)
   * - S10r
     - ``signoff run signoff/mau_slice.toml --release -j 3``
     - SIGNOFF PASS mau_slice: 29 passed, lock and record among them; not
       applicable: frozen, antenna, rebuilt, levels, faults (04:32 to
       05:51; two earlier starts were stopped by the kernel for want of
       memory beside the two top runs, see below)
   * - own checks
     - ``make own-checks`` (within ``make signoff``)
     - failed, each on a listed miss: ``check-floorplan`` (9 and 11
       checks), ``flow-check`` (misses under their pending rows),
       ``check-final`` (SLVT 18.4% and 18.5%), ``scan-shift`` (4 and 16
       chains) and ``reset-x`` passed; ``flat-timing`` failed 2 of 12
       checks at SS (``clk`` skew 121.9 ps, top to slice -16.29 ps) and
       passed 8 of 8 at FF; ``flat-timing-shift`` failed 1 of 10 at SS (the
       same skew) and 1 of 8 at FF (hold from top to slice -8.38 ps)
   * - hand-off
     - ``make handoff``
     - built in 7 s: GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF
       and the SDCs by mode for each level, with manifests naming commit
       ``01b94766520e197d5c40d3ec9f956c71cf187a3f``, run "R11 (slice) and
       R13c (top), release 1.2" and stage ``6_final``

T9: the top after the slice
---------------------------

With the slice's run ended first, the top's power check counted the
slices' power (306.5 mW, as T8) and its levels and record checks passed.
Every open item is T8's, figure for figure, each under its pending row:

.. code-block:: text

   OPEN  slack        34 of 36 items passed, 2998 s
         fail setup/func/SS: -0.001517 ns (at least 0), in_header[528] to u_slice1/hdr_in_data[16]; 1 of 25719 endpoints miss
         fail output_setup/func/SS: -0.001342 ns (at least 0), u_out_stage.ready_select[56]$_DFF_P_/QN to out_header[1795]; 1 of 2111 endpoints miss
   OPEN  ir           0 of 2 items passed, 6381 s
         fail drop/VDD: 2.7611 % (at most 2), 19.3 mV at hold54692 (16.011, 51.57)
         fail drop/VSS: 2.6683 % (at most 2), 18.7 mV at hold26966 (15.768, 527.58)
   OPEN  clocks       10 of 13 items passed, 8361 s
         fail port_skew/func/SS/clk: 0.059127 ns (at most 0.03545), u_out_stage.g_head[2].data1[411]$_DFF_P_/CLK at 0.4556, mean 0.5147; 2195 of 4219 port registers over
         fail port_skew/func/TT/clk: 0.043591 ns (at most 0.03545), ...; 699 of 4219 port registers over
         fail port_skew/func/FF/clk: 0.037984 ns (at most 0.03545), ...; 147 of 4219 port registers over
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s

T9r: the top under the release bars
-----------------------------------

Under the release bars each item that the pending list holds open fails.
T9r failed on exactly T9's open items (slack, clocks and IR, with the same
figures), and its lock, levels, power (306.5 mW) and record checks
passed. The release is made with these items open.

Flat timing
-----------

``make flat-timing`` and ``make flat-timing-shift`` in the clean checkout
gave R13c's figures (:doc:`r13_key_clock_and_port_margins`): at SS ``clk``
insertion 605.8 ps (limit 650 ps) and skew 121.9 ps (limit 120 ps), setup
from top to slice -16.29 ps and from slice to top +12.17 ps; at FF hold
+16.79 ps and +42.23 ps. In scan shift, ``clk`` skew 121.9 ps at SS and
hold from top to slice -8.38 ps at FF fail; the rest passes.

Failed or unchecked
-------------------

* The top is not signed off: setup -1.5 ps and output setup -1.3 ps at SS
  on one endpoint each, port skew 59.1 ps at SS against 35.45 ps, IR drop
  2.76% on VDD and 2.67% on VSS against 2.0%, each with its cause in
  ``signoff/pending``.
* Flat timing: ``clk`` skew 121.9 ps and setup from top to slice -16.29 ps
  at SS. In scan shift, the same skew and hold from top to slice -8.38 ps at FF.
* The slice's release run was started twice before S10r, beside T9 and
  T9r, and the kernel stopped it each time for want of memory (the first
  after its mutants check, with 25 checks passed; the second early on).
  S10r, started after T9 had ended, ran whole.
* The drc deck runs on a sample of windows, so markers may stand outside
  those drawn.
* The SRAM macros have typical-only views, so every figure through a macro,
  and the power and IR figures, are estimates.
