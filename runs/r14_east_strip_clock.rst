R14: the east strip's clock, and port budgets for each corner in the flow
=========================================================================

R14 works on the top's port skew, which T8 (:doc:`r13_key_clock_and_port_margins`)
left at 59.1 ps at SS against 35.45 ps. It starts from R13c's placement and
changes only the tree stage and the repairs after it. None of its layouts
is in the flow on ``main``: each was judged by the sign-off command's slack
check (``signoff run signoff/mau.toml --only slack,clocks``, or slack
alone), and each misses setup at a port (``in_header`` or ``out_ready``)
by 31 to 103 ps, where R13c misses by 1.5 ps. The changes and what
they showed are recorded here for the next layout.

Cause
-----

The port skew check holds every register on a port path within 5% of the
period (35.45 ps) of the mean clock arrival of all the top's registers.
Sign-off's clock arrivals at SS in T8 (``sink`` lines of its timing
report, ps):

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Minimum / mean / maximum
   * - Band (dispatch, fetch, lookup, counters)
     - 4,570
     - 450.6 / 489 / 527.8
   * - Head 0 (east strip, south)
     - 1,024
     - 475.8 / 556.1 / 567.3
   * - Head 1 (east strip, south)
     - 1,024
     - 551.9 / 554.0 / 556.5
   * - Head 2 (east strip, north)
     - 1,024
     - 455.6 / 533.8 / 543.1
   * - Head 3 (east strip, north)
     - 1,024
     - 538.5 / 540.9 / 542.9
   * - Ready flops
     - 72
     - 470.0 / 470.6 / 471.1
   * - All
     - 9,137
     - mean 514.7

The head registers come 40 to 70 ps after the band, and the ready flops
45 ps before the mean. The layout tool's report of R13c's capture clock
path into ``u_out_stage.g_head[0].data0[100]`` (final layout, SS) shows
where the east strip's time goes after the trunk's last stage:

.. code-block:: text

     3   50.9   83.0   62.3  895.8 ^ clock_center_east/Y (INVx11_ASAP7_75t_L)
     4   34.2   40.4   56.2  952.0 ^ clock_region_feed24849/Y (BUFx16f_ASAP7_75t_L)
     1   11.6   18.9   44.8  996.9 ^ clock_region_feed24845/Y (BUFx16f_ASAP7_75t_L)
     1   15.4   20.6   32.7 1029.6 ^ clock_region_feed24843/Y (BUFx16f_ASAP7_75t_L)
     1    1.8   10.3   38.1 1067.7 ^ clock_region_root_524839/Y (BUFx16f_ASAP7_75t_L)
     2    8.7   14.3   20.1 1087.8 ^ clkbuf_0_clock_region_root_524531/Y (BUFx16f_ASAP7_75t_L)
     4   10.6   16.1   23.1 1110.9 ^ clkbuf_leaf_0_clock_region_root_524531/Y (BUFx16f_ASAP7_75t_L)
     4   12.1   17.5   23.6 1134.5 ^ clkbuf_leaf_3_clock_region_root_524531/Y (BUFx16f_ASAP7_75t_L)
     1    2.0   28.4   24.3 1158.8 ^ u_out_stage.g_head[0].u_head0_gate.u_icg_part12/GCLK (ICGx1_ASAP7_75t_L)

Two causes stand out. The center inverter that starts every long feed
drives three long wires (50.9 fF, 62.3 ps, slew 83 ps), and the tree of
the east strip's south region runs three to four levels above its clock
gates: the gates of head 0 were copied into 35 parts along a 132 um
column, and the tree builder clustered them within its default diameter.
The north region, with 12 gates, takes one level.

Attempts
--------

Each attempt was first judged by the tree stage's own estimate of each
region's mean arrival (placement parasitics, SS, ps), before the region
pads bring the band to its target (the taps' arrival plus the slice's mean
insertion):

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Taps
     - South / north end of the east strip
     - Ready flops
     - All registers
   * - R13c
     - 
     - 323.9
     - 629.3 / 613.3
     - 541.0
     - 583.0
   * - probe 1
     - an inverter at the center for every first feed (three more loads on the trunk's last stage)
     - 345.5
     - 618.1 / 599.7
     - 559.6
     - 587.5
   * - R14a
     - one inverter for the feeds that lead farthest only; the others back on the branch
     - 323.9
     - 596.9 / 578.5
     - 538.4
     - 562.9
   * - probe 2
     - R14a, with clusters of 40 sinks for the regions' trees
     - 323.9
     - 596.9 / 578.5
     - 538.4
     - 563.1
   * - R14b
     - R14a, with a cluster diameter of 140 um for the regions' trees
     - 323.9
     - 584.8 / 579.2
     - 545.6
     - 562.9
   * - R14c
     - R14b, with the regions padded to 20 ps after the target
     - 323.9
     - 584.8 / 579.2
     - 571.1
     - 574.6

Probe 1 made the taps 21.6 ps later, since the trunk's last stage drove
five inverters; probe 2 changed nothing in the south region. Neither was
routed. R14b and R14c were routed and judged by sign-off:

- **R14b.** Sign-off's arrivals at SS: the heads at 482.9 to 527.3 ps,
  the ready flops at 470.0 ps, mean 497.2 ps. The output stage's registers
  lie within 38.3 ps of the mean at SS, 27.4 ps at TT and 25.2 ps at FF
  (read from the timing report's ``sink`` lines; the clocks check was
  stopped before it ended). But the mean came 17.5 ps earlier, and the
  port budgets count from the register nearest it: setup failed by 103.1
  ps on 2,095 endpoints, ``in_header`` into slice 1, and hold by 4.6 ps at
  FF on ``out_ready``.
- **R14c.** The pads set the top's registers 20 ps after the target, to
  bring the mean back to R13c's. Sign-off's arrivals at SS: every group of
  the output stage within 26.5 ps of the mean (509.1 ps), 21.2 ps at TT
  and 21.0 ps at FF. Setup still failed by 65.5 ps on 2,092 endpoints
  (``in_header`` into slice 1), hold by 1.3 ps at FF (``slot_stage`` into
  a bank macro's write data); output setup was met. The ``in_header``
  paths carry the hold cells that the flow asked for (25 ps beyond the
  budget, runs R12c and R13), and the flow itself read setup -40.6 ps and
  hold -28.8 ps against those asks: it could not meet both.

Port budgets for each corner in the flow
----------------------------------------

The flow asks ``in_header`` and ``out_ready`` for 25 ps more hold than
their budget because it chose one reference register for the port
budgets at both corners together, where sign-off chooses the register
nearest the mean at each corner alone (R14c: a dispatch register at SS,
one of the key registers at FF). laypnr takes OpenSTA's modes: a scene can
be timed by a mode of its own, and ``read_sdc -mode`` reads constraints
into one mode.

R14d is R14c with the repairs (tree stage after the tree, routing, routed
repair) timing SS and FF in a mode each (``corner_modes``, procedures in
``flow/setup.tcl``). Each mode reads the flow's constraints with
``::flow_corner`` set, and ``constraints/mau_budgets.sdc`` then counts that
mode's budgets from the register nearest the mean at that corner alone;
sign-off never sets the variable. The 25 ps hold asks are dropped. Read on
R14c's routed database, the modes chose a register at SS and a head 2
register at FF, and ``in_header`` into slice 3 kept 12 ps of hold against
the budget at FF.

R14d: hold met at every corner in both modes, output setup met, and the
top's hold cells 22,055 (R13c: 27,032; in the west strip 3,158 against
about 5,700). Setup failed by 62.1 ps on 1,244 endpoints (TNS 16.0 ns
against R14c's 53.9 ns), ``in_header[1636]`` into slice 3. The flow read
that path at -18.0 ps; sign-off reads its reference 16.1 ps later, its
data path 36.7 ps longer (one wire of 37 fF that ends in a delay cell:
98.9 ps in the flow, 137.5 ps in sign-off) and slice 3's clock 8.4 ps
later.

R14e: input setup margin in the flow
------------------------------------

R14e is R14d with ``in_header`` asked for 40 ps more setup than its budget
in the repairs after the tree (``constraints/mau_flow.sdc``, as for
``out_header``). Sign-off's slack check:

.. code-block:: text

   fail setup/func/SS: -0.031139 ns (at least 0), out_ready to u_out_stage.ready_select[5]$_DFF_P_/D; 110 of 25719 endpoints miss, by 1.397 ns in all

``in_header`` now meets setup, hold is met at every corner in both modes,
and output setup is met. The miss moved to ``out_ready`` into the ready
flops: the path carries four hold cells (98 ps at SS), and the ready
flops' region, padded to the raised target like the others, got three
delay buffers (R13c: none), so that the ready flops are clocked 15 ps
before the mean at SS instead of 45 ps. Sign-off's reference register at
SS is now one of head 3's, whose clock path parts from the ready flops'
at the east feed, and the derates on the two parted paths cost about 50
ps on this check. The flow read the same path at -34.8 ps and could not
repair it: the port's hold and setup windows overlap at the ready flops.
The top carries 27,409 hold cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup at SS
     - Hold
     - Output setup
     - Port skew at SS
   * - R13c (T8)
     - -1.5 ps, 1 endpoint (``in_header``)
     - met
     - -1.3 ps, 1
     - 59.1 ps
   * - R14b
     - -103.1 ps, 2,095 (``in_header``)
     - -4.6 ps at FF (``out_ready``)
     - met
     - 38.3 ps (output stage only, from the report's arrivals)
   * - R14c
     - -65.5 ps, 2,092 (``in_header``)
     - -1.3 ps at FF (a bank macro's write data)
     - met
     - 21.2 ps (clocks check; 21.2 ps at TT, 21.0 ps at FF)
   * - R14d
     - -62.1 ps, 1,244 (``in_header``)
     - met
     - met
     - 22.1 ps (clocks check; 19.0 ps at TT, 19.3 ps at FF)
   * - R14e
     - -31.1 ps, 110 (``out_ready``)
     - met
     - met
     - 

R14e's clocks check was not run; it shares R14c's and R14d's tree stage
settings. Sign-off's power and IR checks on R14d (``--only power,ir``,
with the slice's run S9 beside it): 305.3 mW, and a static drop of 2.45%
on VDD and 2.35% on VSS (T8 on R13c: 2.76% and 2.67%), worst at a hold
buffer in the west strip at (16.0, 41.3) um and a load buffer in the east
strip at (376.5, 30.2) um: the 2,500 fewer hold cells in the west strip
lowered the drop there, and the 2.0% bar is still missed. Flat timing and
the other checks were not run on any R14 layout.

Next
----

The port skew can be met with R14c's tree. Each change of the clock
arrivals at the top moves sign-off's reference register for the port
budgets, and the three port paths that meet within a few ps in R13c
(``in_header`` into the far slices, ``out_ready`` into the ready flops,
``ready_select`` into ``out_header``) then swing by tens of ps. The flow
now has what it needs to see the same budgets as sign-off at each corner
(R14d's corner modes); what it lacks is room at the ready flops. They
sit 15 ps before the mean at SS in R14c and may come at most about 20 ps earlier before they leave
the port skew bar, while a delay buffer in front of their region adds
about 24 ps: the next layout needs a finer last pad for that region (a
smaller delay cell), and a look at why the flow pads ``out_ready`` with
four hold cells (sign-off's worst hold at FF in R14e is +7.3 ps, on
``in_header``; the margin of ``out_ready``'s own hold was not read).
