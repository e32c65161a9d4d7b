R13: a later clock for the key registers, and port margins in the flow
======================================================================

R13 tries three fixes on the top, each at the cause that run R12c and its
whole run T6 named. It was laid out three times (R13a, R13b, R13c) beside the release
runs of R12c (:doc:`release_1_1`), and judged by the sign-off command's
slack check alone (``signoff run signoff/mau.toml --only slack``). None of
the layouts is in the flow on ``main``: a top layout needs a whole sign-off run
and a CI run before it lands, and the machine was taken by the release
runs. The changes are described here so that they can be landed as they
stand. The slice is unchanged.

The changes
-----------

1. **Key registers.** Slice 0's key select output misses setup into the
   top's key register (T6: -22.6 ps on 37 endpoints), while every path
   that the key registers launch keeps at least 113.9 ps of setup at SS
   (T6, ``u_lookup.key_container`` to ``u_lookup.lookup_hash1``). The 192
   key registers sit behind one clock gate, ``u_lookup.u_key_gate``. The
   tree stage gets a list ``clock_late_gates`` of gates and delays: after
   the regions are padded, delay buffers go in front of the gate's clock
   pin until its registers' mean arrival has moved by the delay, as far as
   whole buffers reach. The top asks 40 ps for the key gate.
2. **out_ready hold.** R12c asked ``out_ready`` for 10 ps more hold in the
   flow than its budget and sign-off still read -10.9 ps at FF into the
   ready flops. The flow's constraints now ask 25 ps, as for
   ``in_header``. The ready flops' setup from ``out_ready`` keeps 31.0 ps
   at SS in T6, which pays for the padding.
3. **out_header setup.** Sign-off read -2.8 ps from the ready select
   flops to ``out_header`` where the flow met it, for the same reason (the
   flow and sign-off pick different reference registers for the port
   budgets). The flow asks those outputs for 10 ps more.

R13a: the output margin in synthesis too
----------------------------------------

In R13a the output margin stood in the flow's constraints for every stage,
so synthesis read it and gave another netlist, and with it another
placement. Sign-off's slack check on R13a:

.. code-block:: text

   fail setup/func/SS: -0.047849 ns (at least 0), in_header[1864] to u_slice3/hdr_in_data[328]; 1481 of 25708 endpoints miss, by 13.26 ns in all
   fail hold/func/FF: -0.001592 ns (at least 0), out_ready to u_out_stage.ready_valid1$_DFF_P_/D; 2 of 25700 endpoints miss, by 0.002361 ns in all
   fail hold/shift/FF: -0.000323 ns (at least 0), out_ready to u_out_stage.ready_valid1$_DFF_P_/D; 1 of 25696 endpoints miss, by 0.000323 ns in all

The key select and output setup misses are gone, and ``out_ready`` hold
is within 1.6 ps. The new miss is ``in_header`` into slice 3: its path
carries three hold buffers and a ``BUFx2`` that drives 111 ps of wire to
the slice pin (231 ps from the port to the pin). In the new placement the
slices' taps came 10.8 ps later against the top's registers (323.7 ps in
the tree stage), so the hold repair that ``in_header`` asks for padded the
paths into slices 1 and 3 too, where R12c needed none.

The new placement also moved the port registers together. Clock arrivals
at SS in the sign-off command's timing (``sink`` lines of its report,
minimum / mean / maximum, ps):

.. list-table::
   :header-rows: 1

   * - Registers
     - R12c (T6)
     - R13a
   * - All of ``clk`` (mean)
     - 511.6
     - 506.3
   * - Heads 0 and 1 (``out_header``)
     - 475 / 553 / 565
     - 486 / 537 / 540
   * - Heads 2 and 3
     - 450 / 525 / 534
     - 519 / 522 / 525
   * - Ready flops
     - 464 / 465 / 465
     - 470 / 471 / 472
   * - Key registers
     - 490 / 491 / 492
     - 511 / 512 / 513

With a bar of 35.45 ps around the mean, R13a's port registers lie within
470.9 and 541.8 ps but for the ready flops, 0.5 ps early at their first.
The east strip's regions came out 18.6 and 20.6 ps earlier in the tree
stage (610.7 and 592.7 ps against 629.3 and 613.3 ps), since the heads
were placed differently. That placement was not chosen for it, and R13b
does not keep it.

R13b: the output margin after the tree only
-------------------------------------------

R13b sets the output margin only once the tree is built (the flow's
constraints test ``clock_tree_built``), so synthesis and placement are
R12c's, byte for byte (``1_synth.v`` and ``4_place.odb`` by SHA-256). The
tree stage put one delay buffer in front of the key gate: its registers
from 553.8 ps to 591.5 ps in the stage's estimate.

Sign-off's slack check on R13b:

.. code-block:: text

   fail setup/func/SS: -0.022079 ns (at least 0), u_slice0/key_cand[68] to u_lookup.key_container[2][4]$_DFF_P_/D; 56 of 25719 endpoints miss, by 0.3373 ns in all
   fail hold/func/FF: -0.004652 ns (at least 0), out_ready to u_out_stage.ready_select[23]$_DFF_P_/D; 216 of 25711 endpoints miss, by 0.2312 ns in all
   fail hold/shift/FF: -4.7e-05 ns (at least 0), out_ready to u_out_stage.ready_select[23]$_DFF_P_/D; 1 of 25707 endpoints miss, by 4.7e-05 ns in all

Output setup and the hold at TT pass (their pending rows now fail as
empty). The key registers are clocked 25.2 ps later at SS in sign-off's
timing (mean 516.6 ps against 491.4 ps), yet the key select still misses
by 22.1 ps: the routed repair stops at the flow's own zero, and the path
it left carries three ``BUFx2`` load buffers after the slice pin (290 ps
of top logic from ``u_slice0/key_cand[68]``). The flow times this path
about 22 ps more kindly than sign-off, so a later clock buys the flow
slack, not sign-off slack.

The later key registers also moved the port budgets: sign-off takes the
register nearest the mean arrival as their reference, and that is now a
key register at SS (515.3 ps; R12c 505.7 ps) and at FF (344.0 ps; R12c
349.6 ps). At FF the earlier reference costs ``in_header`` hold into
slice 0 (-4.1 ps) and ``out_ready`` hold into the ready select flops
(-4.7 ps on 216 endpoints), though the flow asked ``out_ready`` for 25 ps.

R13c: more setup uncertainty at the key registers in the flow
-------------------------------------------------------------

R13c is R13b with 25 ps more setup uncertainty at the key registers'
clock pins in the repairs after the tree (45 ps against the budget's 20
ps, in the flow's constraints only), so that the flow repairs the key
select paths to the margin that sign-off reads and does not stop at its
own zero. Synthesis and placement are again R12c's. Sign-off's slack
check on R13c:

.. code-block:: text

   fail setup/func/SS: -0.001517 ns (at least 0), in_header[528] to u_slice1/hdr_in_data[16]; 1 of 25719 endpoints miss, by 0.001517 ns in all
   fail output_setup/func/SS: -0.001342 ns (at least 0), u_out_stage.ready_select[56]$_DFF_P_/QN to out_header[1795]; 1 of 2111 endpoints miss, by 0.001342 ns in all
   figures: period_ns=0.709 setup_slack_ns=-0.001517 hold_slack_ns=0.001351

The key select meets (+10.8 ps at worst, ``u_slice0/key_cand[132]`` into
``u_lookup.key_container[4][4]``), with the key registers at 526.3 ps at
SS. Hold meets at every corner in both modes (+1.4 ps at worst, at FF on
``in_header`` into slice 2), so the pending rows of hold at FF and TT
would go. Left are one setup endpoint at -1.5 ps (``in_header`` into slice
1) and one output endpoint at -1.3 ps. Sign-off's references were
``u_dispatch.u_queue.g_entry[3].entry_data[109]`` at SS (504.7 ps) and a
key register at FF (350.5 ps). Clocks, port skew, IR drop and the flat
timing of R13c were not run; its placement is R12c's, so the port skew of
T6 (61.9 ps) is expected to stand.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS
     - Output setup at SS
     - Worst hold
     - Synthesis and placement
   * - R12c (T6)
     - -22.6 ps, 37 endpoints (key select)
     - -2.8 ps, 7
     - -10.9 ps at FF, 10 (``out_ready``)
     - 
   * - R13a
     - -47.8 ps, 1,481 (``in_header`` into slice 3)
     - met
     - -1.6 ps at FF, 2 (``out_ready``)
     - new
   * - R13b
     - -22.1 ps, 56 (key select)
     - met
     - -4.7 ps at FF, 216 (``out_ready``)
     - R12c's
   * - R13c
     - -1.5 ps, 1 (``in_header`` into slice 1)
     - -1.3 ps, 1
     - met (+1.4 ps)
     - R12c's

R13c in the flow: whole run T8
------------------------------

R13c's three changes (``clock_late_gates`` in the tree stage, the flow's
``out_ready`` hold and ``out_header`` margin after the tree, and the key
registers' uncertainty after the tree) are now in the flow on ``main``.
Rebuilt there with the flow's default of 8 threads (R13c was laid out with
4), the top's final netlist and DEF came out byte for byte those of R13c;
the slice's tree stage reran on the changed script and gave the same
database, so nothing after it reran.

T8 is the top's whole sign-off run on it (``signoff run signoff/mau.toml
-j 8 --record``, 1 hour 56 minutes, after the slice's run S9). It is the
top's first whole run with every failing item on the pending list:

.. code-block:: text

   OPEN  slack        34 of 36 items passed, 2650 s
         fail setup/func/SS: -0.001517 ns (at least 0), in_header[528] to u_slice1/hdr_in_data[16]; 1 of 25719 endpoints miss, by 0.001517 ns in all
         fail output_setup/func/SS: -0.001342 ns (at least 0), u_out_stage.ready_select[56]$_DFF_P_/QN to out_header[1795]; 1 of 2111 endpoints miss, by 0.001342 ns in all
   OPEN  clocks       10 of 13 items passed, 6295 s
         fail port_skew/func/SS/clk: 0.059127 ns (at most 0.03545), u_out_stage.g_head[2].data1[411]$_DFF_P_/CLK at 0.4556, mean 0.5147; 2195 of 4219 port registers over
         fail port_skew/func/TT/clk: 0.043591 ns (at most 0.03545), u_out_stage.g_head[0].data1[149]$_DFF_P_/CLK at 0.4535, mean 0.4099; 699 of 4219 port registers over
         fail port_skew/func/FF/clk: 0.037984 ns (at most 0.03545), u_out_stage.g_head[0].data1[149]$_DFF_P_/CLK at 0.3903, mean 0.3523; 147 of 4219 port registers over
   OPEN  ir           0 of 2 items passed, 6557 s
         fail drop/VDD: 2.7611 % (at most 2), 19.3 mV at hold54692 (16.011, 51.57)
         fail drop/VSS: 2.6683 % (at most 2), 18.7 mV at hold26966 (15.768, 527.58)
   SIGNOFF OPEN mau (not signed off): 26 passed; open: ir, slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Hold is met at every corner in both modes (worst +1.35 ps at FF,
``in_header`` into slice 2). Power is 306.5 mW with the four slices (T6:
307.3 mW). The pending rows now carry T8's figures, and the rows of the
flow's own checks carry R13c's (route setup -64.4 ps and final setup -36.8
ps, both on ``out_ready`` into the ready flops against the layout tool's
SS reference; hold met after routing and after fill). SLVT share of the top
18.5% (``make check-final``).

Flat timing of R13c (``make flat-timing`` and ``make flat-timing-shift``
on the final netlists and parasitics of R11 and R13c, constraints
``constraints/mau.sdc`` and ``constraints/mau_shift.sdc``), the verdict
lines of each corner:

.. code-block:: text

   function, SS
   PASS insertion_clk: 605.8 ps at u_out_stage.g_head[0].data1[149]$_DFF_P_/CLK, limit 650, over 72211 sinks
   FAIL skew_clk: 121.9 ps, from 483.9 at u_dispatch.probe_tenant[19]$_DFF_P_/CLK to 605.8 at u_out_stage.g_head[0].data1[149]$_DFF_P_/CLK, limit 120
   PASS insertion_cfg_clk: 556.5 ps at u_config.g_stage[0].stage_data[27]$_DFF_P_/CLK, limit 765, over 331 sinks
   PASS skew_cfg_clk: 12.6 ps, from 543.8 at u_config.command_word[25]$_DFFE_PP_/CLK to 556.5 at u_config.g_stage[0].stage_data[27]$_DFF_P_/CLK, limit 120
   FAIL setup_top_to_slice: worst -16.29 ps, in_header[1432] -> u_slice2/west[408]$_DFF_P_/D
   PASS setup_slice_to_top: worst 12.17 ps, u_slice0/key_select[19]$_DFF_P_/QN -> u_lookup.key_container[4][29]$_DFF_P_/D
   function, FF
   PASS hold_top_to_slice: worst 16.79 ps, in_header[1129] -> u_slice2/west[105]$_DFF_P_/D
   PASS hold_slice_to_top: worst 42.23 ps, u_slice3/u_out_buffer.g_entry[5].data[294]$_DFF_P_/QN -> u_out_stage.g_head[3].data0[294]$_DFF_P_/D
   PASS result: all 8 checks passed
   scan shift, SS
   FAIL skew_clk: 121.9 ps, from 483.9 at u_dispatch.probe_tenant[19]$_DFF_P_/CLK to 605.8 at u_out_stage.g_head[0].data1[149]$_DFF_P_/CLK, limit 120
   scan shift, FF
   FAIL hold_top_to_slice: worst -8.38 ps, in_header[1129] -> u_slice2/west[105]$_DFF_P_/D

Against R12c the slice-to-top setup is met (+12.17 ps, was -7.53 ps), the
``clk`` skew grew by 1.5 ps and setup from top to slice fell from +1.28 ps
to -16.29 ps: flat timing counts the port budgets from the mean of every
register of both levels, so ``in_header`` reads differently here than in
the top's own sign-off, which reads it at -1.5 ps. At FF the insertions
are 418.6 ps for ``clk`` and 382.9 ps for the config clock.

The port skew and the IR drop are untouched by R13; run R14
(:doc:`r14_east_strip_clock`) works on the first.
