R3: top clock trunk, reset-edge fix and whole sign-off of both levels
=====================================================================

Top clock
---------

With views from the routed slice, the top's tree builder treated the four
slice clock pins as sinks with about 330 ps of their own insertion. It put
the pins at 455 to 486 ps and the top's registers at 810 to 846 ps, so the
flat insertion of ``clk`` was 846 ps and that of ``cfg_clk`` 1,136 ps,
against 650 and 765 ps. The top now has a placed trunk of INVx11 inverters
from the pin to the four taps, on M6 and M7, and separate trees for its
own sinks and for the divider register, padded to the slices' mean arrival
(Specification, Clock tree).

.. list-table::
   :header-rows: 1

   * - Figure (SS, extracted)
     - Tree over all sinks
     - Trunk
   * - Slice tap arrivals
     - 455 to 486 ps
     - 296 to 297 ps
   * - Flat ``clk`` insertion
     - 846 ps
     - 634 ps (trunk experiment), 691 ps (flat timing of R3)
   * - Flat ``clk`` skew
     - 109 ps
     - 60 ps (trunk experiment), 107 ps (flat timing of R3)
   * - ``cfg_clk`` sinks
     - 1,120 to 1,135 ps
     - 567 to 591 ps (trunk experiment), 628 to 638 ps (flat timing of R3)

The divider register has to be clocked about 300 ps ahead of the registers,
and ``cfg_phase``, with an ordinary input's 300 ps budget, then missed it by
73 ps. An ordinary register now samples ``cfg_phase`` and the divider reads
its inverse, which is the same signal since the pipe toggles it every edge.

The clock gates that ports enable combinationally stood 150 to 260 ps ahead
of the mean arrival. With the tree builder copying each gate near its
leaves, the top's worst path (``in_valid`` into the slot gate) went from
-96.4 to -77.7 ps. The slice did not change.

Slice
-----

* The write data nets of the match macros run the whole macro row, and one
  routed round the pin channels to 531 um for a 110 um span, with 1.5 ns of
  slew at a macro pin (-267.5 ps). The SRAM views carry no limit that the
  timer applies, so the view SDCs now set the cells' 320 ps limit on the
  whole design. The routed repair then buffers such nets.
* The slice inputs got hold budgets of 20 ps (launched by a top register)
  and 10 ps (from a top port), in place of 0 ps. The routed hold at SS went
  from -10.1 to -5.7 ps before the repair and +9.9 ps after it, and
  sign-off found no hold miss (S3), against -2.3 ps in S1.
* A slot write on the first edge of a core reset landed with no completion
  and was answered SLVERR. The write enables of the action banks and match
  macros are now qualified with the core reset, and ``reset_sweep`` covers
  every offset around that edge.

Whole sign-off of the slice (S3)
--------------------------------

``signoff run signoff/mau_slice.toml --record`` passed every check but
slack, which it failed on setup at SS only::

  fail setup/func/SS: -0.049552 ns (at least 0), out_ready to u_out_buffer.g_select[2].select_flop$_SDFFE_PP0P_/D; 43 of 34392 endpoints miss, by 0.9742 ns in all
  fail output_setup/func/SS: -0.007951 ns (at least 0), u_out_buffer.head1[111]$_DFF_P_/QN to hdr_out_data[111]; 28 of 756 endpoints miss, by 0.05954 ns in all

The gate-level bench (24 runs on both netlists), equivalence, RTL
comparison, crossings, mutants, DRC, LVS, power and IR all passed. The
``out_ready`` path has 149 ps in the slice, of which the select flop's
setup and the uncertainty take 43 ps. It is the path that the design
review expected to be tight (review 8).

Whole sign-off of the top (T1, T2)
----------------------------------

The first whole run of the top (T1) was killed by the kernel for memory
after its mutants check, while the slice's run S3 was in its timing audit
beside it. Before that it failed design (a thirteenth bench run, since
folded into ``reset_sweep``), structure (the constant read response and
unread address bits 1:0, now listed with reasons) and equiv and rtl on the
16 slice scan inputs that the top's chains join in layout.

T2 ran alone, in 102 minutes, and passed size, structure,
design, coverage, bench, gatesim (24 runs), mutants, LVS, placement,
crossings, DRC, grid, power, parasitics, electrical, corners, exceptions,
clocks, constrained, sdc, macros, routing and goals. It failed::

  fail setup/func/SS: -0.076155 ns (at least 0), in_valid to u_slot_gate.u_icg/ENA; 1506 of 17327 endpoints miss, by 17.05 ns in all
  fail output_setup/func/SS: -0.024882 ns (at least 0), u_slice0/hdr_out_data[455] to out_header[455]; 28 of 2111 endpoints miss
  fail min_period/func/SS: -0.014893 ns (at least 0), u_slice0/clk; 4 of 4 endpoints miss

Its IR analysis of VDD had finished (the report's log)::

  Total power      : 2.89e-01 W
  Worstcase IR drop: 1.17e-01 V
  Percentage drop  : 16.78 %

The worst voltages are at the slices' centres (12 to 17%), and the band
drops 5 to 8%, so the top's grid from the bumps down is much too weak or
poorly joined, beyond what the slices' current alone explains. It has not
been diagnosed. VSS drops 16.5%. The levels check failed because the
slice's run S3 is FAIL. Equiv and rtl stopped in T2 on an ``[[inserted]]``
entry that named the slices' scan pins, which the command does not accept;
the run of those two checks alone is below.

A run of equiv and rtl alone, with ``[[inserted]]`` naming top ports only,
proved every register of the final netlist against the synthesized one and
failed only on the 16 slice scan inputs; rtl left 22 bits of the first hash
register undecided. ``make equivalence`` proves the final netlist equal to
the RTL with ``scan_en`` held at 0.

Flat timing
-----------

``make flat-timing`` on the final databases of R3:

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - FF
   * - ``clk`` insertion, skew
     - 691.0 ps (FAIL), 106.7 ps
     - 463.2 ps, 84.1 ps
   * - ``cfg_clk`` insertion, skew
     - 637.9 ps, 10.5 ps
     - 415.2 ps, 9.9 ps
   * - Top to slice
     - setup -141.9 ps (``out_ready``)
     - hold +31.3 ps
   * - Slice to top
     - setup -48.4 ps (key select, edge 1)
     - hold +57.4 ps

The slice registers arrive at up to 691 ps because the slice's own tree is
now 395 ps behind its tap, against about 340 ps when the trunk was sized.
Hold between the levels meets at FF with the new hold budgets.

Not run: a second whole run of the slice with the shift SDC fixed (its
early run passes sdc), and ``make signoff`` from a clean checkout.
