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
runs R8 (slice) and R10 (top). The top's static IR drop map, from the IR
check of run R10, is `doc/images/ir_map.png` (`make ir-picture`).

## Status

Release 1.0 is commit `475bedf` (tag `v1.0`). The design is **not signed off**. From a
clean checkout of that commit, `make -j3 signoff` rebuilt both levels to
the same netlists as runs R8 and R10 and ran the sign-off command on each
and the project's own checks (`runs/release_1_0.rst`):

- `mau_slice`: SIGNOFF OPEN (run S6). 28 checks pass; drc stays open with
  two markers of one rule (M1 wires of the router beside cell pins).
- `mau`: SIGNOFF FAIL (run T4). 24 checks pass, port skew among them;
  drc, ir, setup slack and levels are open, and two checks fail on records
  rather than on the design: clocks, on the pending row of the port skew
  that T4 no longer misses (now removed), and record, since T4's setup
  figure (-35.7 ps) differs from the one recorded from T3 (-73.0 ps) and T4
  ran without --record.
- The project's own checks all pass: flat timing in both modes at SS and
  FF, clock insertion and skew, SLVT share, floorplan, flow checks, scan
  shift and the four-state reset run.

Every miss is listed in `signoff/pending` with its figure and cause.

**RTL freeze** is declared at commit `8901bc3` with the outline of the
specification (section Trial layout); the changes since then each come from
a run or a review (`doc/design_review.rst`, rows 14 to 25). The die keeps
its frozen outline, 392.47 x 588.60 um (231,009 um2). The slice, sized by
the flow at 63% utilization, is now 172.96 x 198.72 um (34,371 um2), within
its frozen area of 34,745 um2.

Figures are from the layouts of commit `475bedf` (slice run R8, built
unchanged since `ad592c8`; top run R10) and the runs named in each row
(`runs/runs.rst`). S6 and T4 are the whole sign-off runs of release 1.0.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS with OCV | 709 ps | slice +10.3 ps; top -35.7 ps (238 of 25,666 endpoints) | S6, T4 |
| Hold at SS, TT and FF | 0 ps | slice +5.6 ps, top met | S6, T4 |
| Flat timing between the levels, setup at SS | met | top to slice +7.01 ps; slice to top +5.31 ps | flat timing of R8 and R10 |
| Flat timing between the levels, hold at FF | met | top to slice +3.41 ps; slice to top +27.68 ps | flat timing of R8 and R10 |
| Flat timing in scan shift | met | setup met; hold at FF +13.60 ps, +27.68 ps | flat timing of R8 and R10 |
| Clock insertion, flat | 650 ps clk, 765 ps cfg_clk | 624.2 ps clk, 591.5 ps cfg_clk at SS | flat timing of R8 and R10 |
| Clock skew, flat | 120 ps | 104.4 ps clk, 15.4 ps cfg_clk | flat timing of R8 and R10 |
| Port skew at the port registers | sign-off bar | slice met; top met (T4) | S6, T4 |
| Router violations | 0 | slice 0, top 0 | R8, R10 |
| DRC | no class beyond a stock block's | slice 2 markers of V0.M1.AUX.3; top 2, both inside slices | S6, T4 |
| LVS | clean | slice clean, top clean | S6, T4 |
| Static IR drop | 1.0% slice, 2.0% top | slice 0.375%; top 2.50% VDD, 2.20% VSS | S6, T4 |
| Power (workload, TT) | | slice 53.8 mW, top 300.2 mW with the four slices | S6, T4 |
| Throughput, sustained workload | at least 850 headers per 1,000 cycles | 892 | testbench `workload`, RTL and netlists |
| Throughput, no collisions | 1 header a cycle | 1,000 per 1,000 cycles | testbench `back_to_back` |
| Latency without collisions | at most 14 cycles | 14 | testbench `workload` |
| Coverage | 90% lines and branches | 100% of lines and branches | S6, T4 |
| Mutants | sign-off bars | slice 100%; top passes | S6, T4 |
| Slice cells | about 70,000 | 46,885 synthesized, 72,608 placed | S6 |
| SLVT share | at most 25% a level | slice 18.4%, top 16.6% of cells | `make check-final`, release 1.0 |
| Slice utilization | 63% | 64.4% placed (within 2 points) | floorplan check, release 1.0 |
| Outline | 1.5 times as tall as wide | 392.47 x 588.60 um | floorplan check, release 1.0 |
| Channels between slices | at most 12 um | 11.98 um | floorplan check, release 1.0 |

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
- Equivalence and RTL comparison at both levels in the sign-off command,
  scan shift simulation through all 4 and 16 chains, and the four-state
  reset run.
- Every sign-off check of the slice except drc (S6).
- Flat timing between the levels in both modes at SS and FF, with clock
  insertion and skew: the top's tree now uses the slice's faster buffers,
  which clocks its registers 34 ps earlier (`runs/r10_top_clock_and_grid.rst`,
  `runs/flat_timing_r10.rst`).
- Top setup from -176.3 ps (R5) to -35.7 ps (R10), output setup, minimum
  period, SLVT share (26.2% to 16.6%) of the top; setup of the slice.
- Release 1.0 from a clean checkout (`runs/release_1_0.rst`).

Open (each miss is in `signoff/pending` with its figure):

- drc, V0.M1.AUX.3, in the slice and so in the top: the router's M1 wires
  beside cell pins, which the slice needs for its macro pin channels. Four
  attempts are recorded (`runs/r8_r9_closure.rst`,
  `runs/r10_top_clock_and_grid.rst`).
- Setup of the top at SS in its own sign-off, -35.7 ps: `in_header`
  into the slices' `hdr_in_data`, which flat timing meets (+7.01 ps); the top
  alone reads the slice through its Liberty view and counts the port budget
  from its own registers.
- Static IR drop of the top, 2.50% on VDD and 2.20% on VSS against 2.0%,
  worst near the north edge and at the south-east corner; the east and west
  strips stay highest on both rails.
- The record check of T4: its setup figure differs from the one recorded
  from T3 in `runs/signoff.csv`, since T4 ran without --record.
- The levels check of the top, while the slice is not PASS.
- Release checks not run: `signoff run --release` at the top (see the
  release record).
- Known weaknesses: two surviving mutants found earlier (a counter's bit
  23; the dispatch queue's launch records, which any 8-cycle reset empties);
  the RTL's assertions fire on random start states before reset; 22 bits of
  the first hash register are compared by random simulation in the RTL
  comparison, not proved; the flow's slack reads a few ps from sign-off's.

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
