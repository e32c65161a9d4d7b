R2: slice repair, GDS and first whole sign-off
==============================================

R1 left the slice 135.1 ps short on the clock-gate enables driven by
``act_valid``. The gates of the header buffer head and of the action stage
are clocked about 190 ps ahead of their registers, because each drives a
tree of its own, and ``act_valid`` had the 450 ps budget of the action
words. It leaves a fetch register at the top, like the other clock-gate
inputs, so it now has their 300 ps budget (Interface note, Port budgets).
No RTL changed.

The flow gained three stages after detailed routing: a repair on the routed
database with extracted wires (ECO), fill, and the GDS merge. The slice's
LEF and Liberty views are now written from the final database with its
SPEF and propagated clocks, one corner a session.

.. list-table::
   :header-rows: 1

   * - Stage (slice)
     - R1
     - R2
   * - Placement WNS (flow, SS)
     - -25.2 ps
     - -16.1 ps
   * - Detailed route WNS (flow, SS, extracted)
     - -135.1 ps
     - -40.0 ps
   * - Detailed route TNS
     - -20.4 ns
     - -14.6 ns
   * - After the routed repair (flow)
     - not run
     - -32.5 ps, TNS -9.0 ns, hold -2.0 ps
   * - Router violations
     - 0
     - 0
   * - Clock latency, skew (sign-off, SS)
     - 
     - 355 ps, 33.8 ps

The routed repair ran twelve rounds and kept eight. Its first run, with
three rounds and without moving register clocks, stopped at -36.1 ps.

First whole sign-off
--------------------

``signoff run signoff/mau_slice.toml`` ran whole on the first repaired
database (-36.1 ps in the flow) and took 36 minutes, most of it in the
timing audit of the functional mode at SS. It passed lock, placement,
design, grid, macros, coverage, bench, equivalence, crossings, mutants,
RTL, parasitics, electrical, corners, routing, DRC (0 violations, 29,309
stock markers), LVS, power (52.5 mW), IR (0.40% against 1.0%), exceptions,
clocks, constrained and sdc. It failed four checks::

  FAIL  structure  fail unread_input: 96 unread inputs ... act_word0[100], ...
  FAIL  slack      fail setup/func/SS: -0.024382 ns, act_word1[5] to u_action.action_words[261]$_DFF_P_/D; 286 of 34392 endpoints miss
                   fail output_setup/func/SS: -0.003757 ns, u_out_buffer.g_select[9].select_flop$_SDFFE_PP0P_/QN to hdr_out_data[297]
                   fail hold/func/FF: -0.002256 ns, out_ready to u_out_buffer.head_valid0$_SDFF_PP0_/D; 4 of 34392 endpoints miss
  FAIL  gatesim    fail synth/test=backpressure: ... in_ready low with no command, collision or stall to explain it
  ERROR record     runs/signoff.csv has no row for mau_slice

* The 96 unread inputs are bits 43:32 of each instruction slot, which the
  instruction format keeps at zero. They are now listed under
  ``[[allow]]`` with that reason.
* The setup miss is an action word input with 239 ps of slice share. The
  path is the port, its input buffer and three delay cells that hold repair
  put in, into ``action_words``::

    0.4500    0.8308 ^ input external delay
    0.0646    0.8954 ^ act_word1[5] (in)
    0.0522    0.9476 ^ input13182/Y (HB1xp67_ASAP7_75t_L)
    0.0292    0.9768 ^ hold38591/Y (HB1xp67_ASAP7_75t_L)
    0.0245    1.0014 ^ hold38592/Y (HB1xp67_ASAP7_75t_L)
    0.0212    1.0226 ^ hold38593/Y (BUFx2_ASAP7_75t_L)

  The register's gated branch arrives 50 ps before the mean at SS and
  after it at FF, so the 0 ps hold budget at FF needs the delay cells
  that setup at SS cannot afford. The same spread between the gated
  branches gives the ``out_ready`` hold misses of 0.2 to 2.3 ps.
* The gate-level bench failure is diagnosed in the verification notes.
  Equivalence of both netlists with the RTL passed in the same run.

Sign-off sees about 12 ps more setup slack than the flow's final report
(-24.4 against -36.1 ps), so the flow's figures are the conservative ones.

Not run here: flat timing with the top, which needs the top's final
database.
