# Omdurman-MAU

Omdurman-MAU is one exact-match match-action stage of a multi-tenant switch
pipeline, in ASAP7 at 1.41 GHz (709 ps). Each header (64 containers of 32
bits and a 6-bit tenant) is looked up in two tables of its tenant, and the
action words of the entries that hit rewrite its writable containers. The
stage takes one header a cycle with a latency of 14 cycles. The top level
`mau` holds key select, hash, tenant context, dispatch, the action memory,
configuration (AXI4-Lite at half the core clock, through a clock gate on
`clk`) and the output stage. The hardened partition `mau_slice` is placed
four times and holds the match memories, header buffers, ALUs and result
FIFOs. There are 42 SRAM macros.

![Placed top (left) and slice (right)](doc/images/placed.png)

The picture is made by `make readme-picture` from the placed databases of
runs R8 (slice) and R9 (top). The top's static IR drop map, from run T3, is
`doc/images/ir_map.png` (`make ir-picture`).

## Status

Both levels are laid out to GDS at full size and the sign-off command has
run whole on both: S5 on the slice, T3 on the top. The design is **not
signed off**. The slice passes every check but drc, where two markers of
one rule stand (M1 wires of the router beside cell pins). The top also
misses setup at SS by 73.0 ps on its port paths into the slices, the port
skew of six head registers at FF by 1.2 ps and its IR share (2.37% and
2.67% against 2.0%), and flat timing shows the top's registers clocked up to
135 ps after the slices'. Every miss is listed in `signoff/pending` with its
figure and cause.

**RTL freeze** is declared at commit `8901bc3` with the outline of the
specification (section Trial layout); the changes since then each come from
a run or a review (`doc/design_review.rst`, rows 14 to 25). The die keeps
its frozen outline, 392.47 x 588.60 um (231,009 um2). The slice, sized by
the flow at 63% utilization, is now 172.96 x 198.72 um (34,371 um2), within
its frozen area of 34,745 um2.

Figures are from the layouts of commit `9a92564` (slice run R8, built
unchanged from `ad592c8`; top run R9) and the runs named in each row
(`runs/runs.rst`). S5 is the slice's whole sign-off run, T3 the top's
(commit `5aa0ce0`).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS with OCV | 709 ps | slice +10.3 ps; top -73.0 ps (1,038 of 25,666 endpoints) | S5, T3 |
| Hold at SS, TT and FF | 0 ps | slice +5.6 ps, top +4.0 ps | S5, T3 |
| Flat timing between the levels, setup at SS | met | top to slice +7.34 ps; slice to top -24.00 ps (`hdr_out_data`) | flat timing of R8 and R9 |
| Flat timing between the levels, hold at FF | met | top to slice -7.09 ps (`in_header`); slice to top +30.08 ps | flat timing of R8 and R9 |
| Flat timing in scan shift | met | setup met; hold at FF met (+13.11 ps, +30.08 ps) | flat timing of R8 and R9 |
| Clock insertion, flat | 650 ps clk, 765 ps cfg_clk | 653.3 ps clk, 621.6 ps cfg_clk at SS | flat timing of R8 and R9 |
| Clock skew, flat | 120 ps | 135.1 ps clk, 10.6 ps cfg_clk | flat timing of R8 and R9 |
| Port skew at the port registers | sign-off bar | slice met; top 36.6 ps against 35.45 ps at FF (6 head registers) | S5, T3 |
| Router violations | 0 | slice 0, top 0 | R8, R9 |
| DRC | no class beyond a stock block's | slice 2 markers of V0.M1.AUX.3; top 2, both inside slices | S5, T3 |
| LVS | clean | slice clean, top clean | S5, T3 |
| Static IR drop | 1.0% slice, 2.0% top | slice 0.375%; top 2.37% VDD, 2.67% VSS | S5, T3 |
| Power (workload, TT) | | slice 53.8 mW, top 301.8 mW with the four slices | S5, T3 |
| Throughput, sustained workload | at least 850 headers per 1,000 cycles | 892 | testbench `workload`, RTL and netlists |
| Throughput, no collisions | 1 header a cycle | 1,000 per 1,000 cycles | testbench `back_to_back` |
| Latency without collisions | at most 14 cycles | 14 | testbench `workload` |
| Coverage | 90% lines and branches | 100% of lines and branches | T3 |
| Mutants | sign-off bars | 96.7% (29 of 30), control 95% (19 of 20) | T3 |
| Slice cells | about 70,000 | 46,885 synthesized, 72,608 placed | S5 |
| SLVT share | at most 25% a level | slice 18.4%, top 18.4% of cells | `make check-final`, R8 and R9 |
| Slice utilization | 63% | 64.4% placed (within 2 points) | floorplan check, R8 |
| Outline | 1.5 times as tall as wide | 392.47 x 588.60 um | floorplan check, R9 |
| Channels between slices | at most 12 um | 11.98 um | floorplan check, R9 |

The SRAM macros have typical views only, so every figure on a path through
them, and the power and IR figures, are estimates.

## Closed and open

Closed:

- Specification, interface (with the slice's pin table and port budgets in
  both modes), design review table and integration notes (`doc/`).
- RTL of both levels at full size, one module per file (`rtl/`), with the
  changes of design review rows 14 to 25: the output stage at the band's
  east end, a config clock gate on `clk`, one rule for slot writes on the
  first edge of a core reset.
- Reference model and self-checking testbench, twelve runs, passing on the
  RTL and on the synthesized and routed netlists of both levels in the
  sign-off command's bench and gate-level checks; counters are read in
  traffic (`tb/`, `doc/verification.rst`).
- Constraints by level and mode (`constraints/`).
- The flow as make-driven Tcl stages at both levels, to GDS and views per
  corner (`flow/`), and `make handoff` with a manifest naming the commit,
  run and stage.
- Equivalence and RTL comparison at both levels in the sign-off command
  (the top's chains now start in the slices), scan shift simulation through
  all 4 and 16 chains, and the four-state reset run.
- Every sign-off check of the slice except drc (S5); of the top, 24 checks
  (T3), among them LVS, gatesim, crossings, sdc, electrical, grid, macros
  and routing.
- Top setup from -176.3 ps (R5) to -73.0 ps, output setup, minimum period,
  SLVT share (26.2% to 18.4%) and IR (16.8% to 2.67%) of the top; setup of
  the slice.

Open (each miss is in `signoff/pending` with its figure):

- drc, V0.M1.AUX.3, in the slice and so in the top: the router's M1
  jumpers beside cell pins. Closing M1 to the router left the macro pin
  channels unroutable, and a second pass with M1 after an M2-only pass left
  8 violations (`runs/r8_r9_closure.rst`).
- Setup of the top at SS, -73.0 ps: `in_header` into the slices (928
  endpoints), `in_valid` and `out_ready` into top registers (-33.8 ps and
  -33.2 ps), `hdr_out_data` into the head registers (-15.7 ps), an action
  bank address (-13.0 ps).
- Flat timing: `clk` insertion 653.3 ps and skew 135.1 ps, slice to top
  setup -24.00 ps, top to slice hold -7.09 ps. The top's registers are
  clocked up to 135 ps after the slices' sinks; the hold delay cells that
  this puts on `hdr_out_data` cost its setup (`runs/flat_timing_r9.rst`).
- Port skew of six head registers at FF, 36.6 ps against 35.45 ps.
- Static IR drop of the top, 2.37% and 2.67% against 2.0%, highest in the
  edge strips.
- The levels check of the top, while the slice is not PASS.
- Known weaknesses: two surviving mutants (a counter's bit 23; the dispatch
  queue's launch records, which any 8-cycle reset empties); the RTL's
  assertions fire on random start states before reset; 22 bits of the first
  hash register are compared by random simulation in the RTL comparison, not
  proved; the flow's slack reads a few ps from sign-off's.
- `make signoff` has not been run from a clean checkout, and no release has
  been made.

## Use

The test command is

    make test

It runs the bench check with coverage and mutants, the four-state reset
run, the flow at full size through routing, the routed repair, fill, GDS
and the views of both levels, the floorplan and flow checks, the early
sign-off of both placed databases, equivalence of the final netlists and
the scan shift simulation, and ends with a count of passed and failed
steps.
`build/` should be a link to a folder under `/var/cache`.

`make signoff` rebuilds both levels to GDS and runs the sign-off command on
the slice and on the top, and the project's own checks; it runs outside
CI. `make -j3 signoff` runs the three side by side, and `JOBS_mau_slice=N`
and `JOBS_mau=N` give each sign-off run its cores. Other targets: `make synth`, `make layout`, `make route`, `make final`,
`make abstract-slice`, `make abstract-top`, `make handoff`, `make check-final`,
`make flat-timing`, `make flat-timing-shift`, `make bumps`, `make pictures`,
`make readme-picture`, `make ir-picture`, `make pin-table`, `make check-floorplan`,
`make equivalence`.

## Tools

The project needs the sign-off command `signoff` (version 1.6d), which
judges every level; only its SIGNOFF PASS counts as signed off. Synthesis,
the router, the simulator and the equivalence checker are named, with their
versions and the steps that each runs, in `tools/README.rst`. The flow also
uses OpenROAD (pictures), OpenSTA (flat timing), KLayout's Python module
(the GDS merge), Verilator and the ASAP7 kit with its
OpenROAD-flow-scripts platform.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | RTL, one module per file |
| `models/` | Behavioural models of the SRAM macros and kit cells for simulation |
| `tb/` | Testbench and reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout scripts by stage, and their make rules |
| `tools/` | Tool-specific make include, synthesis script and equivalence step |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `designs/` | The design descriptions that sign-off reads |
| `tests/` | Floorplan and flow checks, and the test runner |
| `doc/` | Specification, interface, review, verification and integration notes |
| `runs/` | Run table and run records |
