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
runs R11 and R12, which share one placement with R13c. The top's static IR
drop map, from the IR check of run T8, is `doc/images/ir_map.png` (`make
ir-picture`).

## Status

The slice `mau_slice` is **signed off**: SIGNOFF PASS in its whole run S8,
again in S9 from a clean checkout of release 1.1, and under the release
bars, on the layout of run R11, and again in S10 from a clean checkout of
release 1.2. The top `mau` is **not signed off**: its whole runs T8 and
T9 (release 1.2), on layout R13c, end SIGNOFF OPEN, with every failing item
on the pending list. **Release 1.2** is commit `01b9476` (tag `v1.2`,
`runs/release_1_2.rst`), with the layouts of R11 and R13c; release 1.1 was
commit `e6de317` (tag `v1.1`) and release 1.0 commit `475bedf` (tag
`v1.0`).

- `mau_slice`: SIGNOFF PASS (run S8; S9 and S10 from clean checkouts), 29
  checks passed in S10, the lock check among them; with `--release`,
  SIGNOFF PASS with 29 in release 1.1 (S9r) and again in release 1.2 (S10r).
- `mau`: SIGNOFF OPEN (runs T8 and T9, on R13c), 27 checks passed in T9;
  open, each under
  its pending row: setup -1.5 ps (1 of 25,719 endpoints, `in_header` into
  slice 1), output setup -1.3 ps (1 of 2,111), port skew 59.1 ps at SS
  against 35.45 ps, and IR drop 2.76% on VDD and 2.67% on VSS. Hold is met
  at every corner in both modes. Under the release bars (T9r) the same
  items fail, and lock, levels, power and record pass.
- `make signoff` from a clean checkout of release 1.2 ran the top after
  the slice, and the top's power, levels and record checks passed (T9);
  in release 1.1 the two had run side by side (T7).
- The project's own checks on R13c: flat timing at FF passes in the
  function; at SS it fails `clk` skew (121.9 ps) and setup from top to
  slice (-16.29 ps, `in_header` into slice 2), with insertion 605.8 ps and
  setup from slice to top +12.17 ps (`runs/r13_key_clock_and_port_margins.rst`).
  In scan shift it fails the same skew and hold from top to slice at FF
  (-8.38 ps, `in_header` into slice 2). The final-layout check passes (SLVT
  share 18.5% at the top); the floorplan and flow checks, scan shift and
  the four-state reset run passed within release 1.2's `make signoff`.
- Run R13 (`runs/r13_key_clock_and_port_margins.rst`) clocked the top's
  key registers later and gave the flow port margins after the tree; its
  third layout, R13c, is the flow on main. Run R14
  (`runs/r14_east_strip_clock.rst`) met the port skew (21.2 ps at SS in
  R14c, 22.1 ps in R14d) with a faster feed and flatter trees for the east
  strip, and let the flow set the port budgets for each corner as
  sign-off does (R14d: 5,000 fewer hold cells, IR 2.45% and 2.35%), but
  each of its layouts misses setup at a port (`in_header` or `out_ready`)
  by 31 to 103 ps, so none is in the flow yet. Run R15
  (`runs/r15_reference_register.rst`) found that the flow's constraints
  pick the port budgets' reference register before any parasitics are
  read, a head register about 20 ps after sign-off's. With the routed SPEF
  read first (R15e) the routed repair sees sign-off's budgets, and then
  `in_header` into the slices misses setup by 33.9 ps and hold by 2.3 ps at
  FF: the window between the slices' 131 ps hold at FF and the wire to the
  far slices is too narrow, so R15 is not in the flow either.

Run R12 rebuilt the top's clock: its registers hang on regional roots
instead of one tree over the die, which clocked them 160 ps after the
slices in R11, and the copies of its widely spread clock gates are back,
now merged by the equivalence step before its proof. The top's sign-off
setup went from -99.3 ps on 1,289 endpoints (T5) to -22.6 ps on 37 (T6), and flat
`clk` insertion from 697.5 ps to 601.4 ps (`runs/r12_regional_clock_roots.rst`).
Every miss is listed in `signoff/pending` with its figure and cause.

**RTL freeze** is declared at commit `8901bc3` with the outline of the
specification (section Trial layout); the changes since then each come from
a run or a review (`doc/design_review.rst`, rows 14 to 25). The die keeps
its frozen outline, 392.47 x 588.60 um (231,009 um2). The slice, sized by
the flow at 63% utilization, is now 172.96 x 198.72 um (34,371 um2), within
its frozen area of 34,745 um2.

Figures are from the layouts of runs R11 (slice) and R13c (top) and the
runs named in each row (`runs/runs.rst`). The slice's are those of commit
`c6cf3fc`, which the later commits leave unchanged; the top's are from
commit `2cab916`, whose flow the later commits leave unchanged.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS with OCV | 709 ps | slice +10.3 ps; top -1.5 ps (1 of 25,719 endpoints); output setup -1.3 ps (1 of 2,111) | S8, T8 |
| Hold at SS, TT and FF | 0 ps | slice +5.5 ps; top +1.35 ps at FF (+2.5 ps in scan shift) | S8, T8 |
| Flat timing between the levels, setup at SS | met | top to slice -16.29 ps; slice to top +12.17 ps | flat timing of R13c |
| Flat timing between the levels, hold at FF | met | top to slice +16.79 ps; slice to top +42.23 ps | flat timing of R13c |
| Flat timing in scan shift | met | setup met; hold at FF top to slice -8.38 ps, slice to top +42.23 ps | flat timing of R13c |
| Clock insertion, flat | 650 ps clk, 765 ps cfg_clk | 605.8 ps clk, 556.5 ps cfg_clk at SS | flat timing of R13c |
| Clock skew, flat | 120 ps | 121.9 ps clk, 12.6 ps cfg_clk at SS | flat timing of R13c |
| Port skew at the port registers | sign-off bar | slice met; top 59.1 ps at SS against 35.45 ps (T8; R14c, not in the flow: 21.2 ps) | S8, T8 |
| Router violations | 0 | slice 0, top 0 | R11, R13c |
| DRC | no class beyond a stock block's | slice clean; top clean (T8) | S8, T8 |
| LVS | clean | slice clean, top clean (T8) | S8, T8 |
| Static IR drop | 1.0% slice, 2.0% top | slice 0.375%; top 2.76% VDD, 2.67% VSS (T8) | S8, T8 |
| Power (workload, TT) | | slice 53.8 mW, top 306.5 mW (T8) with the four slices | S8, T8 |
| Throughput, sustained workload | at least 850 headers per 1,000 cycles | 892 | testbench `workload`, RTL and netlists |
| Throughput, no collisions | 1 header a cycle | 1,000 per 1,000 cycles | testbench `back_to_back` |
| Latency without collisions | at most 14 cycles | 14 | testbench `workload` |
| Coverage | 90% lines and branches | 100% of lines and branches | S8, T8 |
| Mutants | sign-off bars | slice 100%; top 96.7% (29 of 30) | S8, T8 |
| Slice cells | about 70,000 | 46,885 synthesized, 72,608 placed | S8 |
| SLVT share | at most 25% a level | slice 18.4%, top 18.5% of cells | `make check-final`, R13c |
| Slice utilization | 63% | 64.4% placed (within 2 points) | floorplan check, release 1.1 |
| Outline | 1.5 times as tall as wide | 392.47 x 588.60 um | floorplan check, release 1.1 |
| Channels between slices | at most 12 um | 11.98 um | floorplan check, release 1.1 |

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
- The slice: SIGNOFF PASS in its whole run S8 and under the release bars,
  after the V0 enclosure repair closed its last drc rule
  (`runs/r11_v0_repair_and_top_tree.rst`).
- The top's register tree (R12): regional roots fed from the trunk's
  centre replace one tree over the die. Flat `clk` insertion 601.4 ps
  (R11: 697.5 ps), setup from top to slice +1.28 ps (-33.11 ps), hold at
  FF met both ways (`runs/r12_regional_clock_roots.rst`).
- The top's port setup: `in_header` into the slices, whose misses set T5's
  -99.3 ps on 1,289 endpoints, meets at every corner, and so does its hold.
- The top's electrical check: the routing stage keeps a buffer between
  every input port and its logic (`s_axi_araddr[6]`, T5).
- Equivalence of the top with copies of its clock gates: the equivalence
  step merges each copy into its original after a structural check, and
  proves the rest (`tools/README.rst`).
- Layout stages rerun on the content of their inputs, not their dates,
  and each stage that reads an SDC lists it with every file that it
  sources, the budget files among them (`flow/layout.mk`).
- The flow check holds each listed miss to the figure in its row, times
  hold at FF on the routed and final databases of both levels (slice +2.8
  and +10.1 ps, top +0.8 and +10.0 ps, on R11 and R13c rebuilt from a
  clean build folder), and counts the router's violations in the last
  stage that routed (0 at both levels). The scan shift
  simulation and the floorplan check's chain and `scan_en` items run on
  the final netlists and databases. The hand-off SDCs name the port
  budgets' reference pins and load without the sign-off command
  (each seen failing on a bad input, in the record Own checks seen
  failing).
- Top setup from -176.3 ps (R5) to -35.7 ps (R10), output setup, minimum
  period, SLVT share (26.2% to 16.6%) of the top, on R10; setup of the
  slice.
- Hold of the top at every corner in both modes, and its slice-0 key
  select setup (R13c, T8: key select +10.8 ps; `out_ready` hold from -10.9
  ps at FF to met).
- Release 1.0 from a clean checkout (`runs/release_1_0.rst`), and release
  1.1 with `make signoff`, the release runs of both levels and `make
  handoff` from a clean checkout (`runs/release_1_1.rst`), and release 1.2
  with `make signoff` running the top after the slice
  (`runs/release_1_2.rst`).

Open (each miss is in `signoff/pending` with its figure):

- Setup of the top at SS in its own sign-off, -1.5 ps on one endpoint
  (T8, `in_header` into slice 1; R12c: -22.6 ps on 37), and output setup
  -1.3 ps on one endpoint (`ready_select` into `out_header`). The routed
  repair stops at the flow's zero, and sign-off times the long `in_header`
  wires to the far slices up to about 40 ps slower than the flow's
  extraction (`runs/r14_east_strip_clock.rst`). With sign-off's reference
  in the repair (R15e), output setup is met and `in_header` misses by 33.9
  ps (`runs/r15_reference_register.rst`).
- Flat timing of R13c at SS: `clk` skew 121.9 ps against 120 ps, between
  the output stage's ready flops and the east strip's south end, and setup
  from top to slice -16.29 ps (`in_header` into slice 2).
- Port skew of the top, 59.1 ps at SS against 35.45 ps (T8): the head
  registers in the east strip's regions arrive up to 53 ps after the mean,
  the ready flops 45 ps before it. R14c brought it to 21.2 ps with a faster
  feed and flatter trees for the east strip, but its layouts miss setup on
  `in_header` by 60 to 100 ps: the port budgets count from the register
  nearest the mean arrival, which moves with every group of registers.
- Static IR drop of the top, 2.76% on VDD and 2.67% on VSS against 2.0%
  (T8), both worst at hold buffers at the header inputs in the west strip;
  the top carries about 27,000 hold buffers. R14d, with the flow's port
  budgets set for each corner, has 22,055 and a drop of 2.45% and 2.35%
  (not in the flow).
- The top under the release bars (T9r, release 1.2, on R13c): SIGNOFF
  FAIL on ir, slack and clocks, the items above; the release was made with
  them open.
- Known weaknesses: two surviving mutants found earlier (a counter's bit
  23; the dispatch queue's launch records, which any 8-cycle reset empties);
  the RTL's assertions fire on random start states before reset; 22 bits of
  the first hash register are compared by random simulation in the RTL
  comparison, not proved; the top's scan shift SDC in the hand-off keeps
  the function mode's reference register, up to 9.3 ps from the one that
  shift mode would pick; the flow's slack reads a few ps from sign-off's,
  and tens of ps at the ports, since the flow picks one reference register
  for the port budgets at both corners, before any parasitics, where
  sign-off picks one at each on extracted wires (R14d and R15e fix both,
  not yet in the flow), and sign-off's extraction times long wires slower
  (35% on R15e's worst `in_header` wire) and the regions' clock trees
  about 25 ps later; the equivalence step proves the
  top with its clock gate copies merged, so a copy's own latch state at
  power-up is not compared; the region pads rest on placement estimates.

## Use

The test command is

    make test

It runs the bench check with coverage and mutants, the four-state reset
run, the flow at full size through routing, the routed repair, fill, GDS
and the views of both levels, the floorplan check, the flow check, the
early sign-off of both placed databases, equivalence of the final netlists,
the floorplan check's scan items on the final databases and the scan shift
simulation of the final netlists, and ends with a count of passed and
failed steps. The flow check times setup at SS after placement, routing and
fill, and hold at SS and at FF after routing and fill, each corner in a
session of its own, and reads the router's violations from the last stage
that routed. A miss passes only under its row in `signoff/pending` and no
worse than the figure that opens the row.
`build/` should be a link to a folder under `/var/cache`.

`make signoff` rebuilds both levels to GDS and runs the sign-off command on
the slice and on the top, and the project's own checks; it runs outside
CI. The top's run follows the slice's, whose power and verdict it reads;
`make -j2 signoff` runs the own checks beside them, and `JOBS_mau_slice=N`
and `JOBS_mau=N` give each sign-off run its cores. Other targets: `make synth`, `make layout`, `make route`, `make final`,
`make abstract-slice`, `make abstract-top`, `make handoff`, `make check-final`,
`make flat-timing`, `make flat-timing-shift`, `make bumps`, `make pictures`,
`make readme-picture`, `make ir-picture`, `make pin-table`, `make check-floorplan`,
`make check-scan`, `make equivalence`. `make handoff` writes each level's
views and constraints with a manifest into `build/handoff`, and fails
unless the function and scan shift SDCs load on their own there
(Integration notes, section Hand-off views).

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
| `tests/` | Floorplan, flow, final-layout and hand-off checks, flat timing, scan shift and reset benches, bad-input cases, and the test runner |
| `doc/` | Specification, interface, review, verification and integration notes |
| `runs/` | Run table and run records |
