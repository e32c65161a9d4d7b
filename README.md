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
run R11. The top's static IR drop map, from the IR
check of run T5, is `doc/images/ir_map.png` (`make ir-picture`).

## Status

The slice `mau_slice` is **signed off**: SIGNOFF PASS in its whole run S8,
and again under the release bars, on the layout of run R11. The top `mau`
is **not signed off** (run T5, below). Release 1.0 is commit `475bedf`
(tag `v1.0`, `runs/release_1_0.rst`); main has moved on since.

- `mau_slice`: SIGNOFF PASS (run S8), 28 checks passed; with `--release`,
  SIGNOFF PASS with 29, the record check among them. The drc rule
  V0.M1.AUX.3, open since S5, is closed by a repair stage after the routed
  repair that lists the cells' V0 cuts the router's M1 closed in (three in
  the slice) and routes their nets again (`runs/r11_v0_repair_and_top_tree.rst`).
- `mau`: SIGNOFF FAIL (run T5, on R11 with copies of the top's clock
  gates, which were then taken back; the landed top, without them, has
  not had a whole sign-off run). 24 checks pass. Open: setup -99.3 ps and
  IR drop 2.44% VDD / 2.35% VSS. Failed: electrical, where a repair left
  one AXI input (`s_axi_araddr[6]`) driving logic without a buffer in that
  layout; and drc and levels, each only on a pending row that the slice's
  repair made stale (the top's drc found no violation, and the slice's
  run is PASS); both rows are removed.
- The project's own checks on R11: floorplan, flow checks, SLVT share,
  scan shift and the four-state reset run pass; flat timing fails on the
  top's clock tree (insertion, skew, setup between the levels at SS, and
  hold from top to slice at FF), which release 1.0 met.

The top regressed from R10 to R11. Rebuilt on the repaired slice, whose
timing views changed only on 14 rerouted nets, the top placed differently
and its register tree came out 67 to 85 ps longer (R10: 292.7 to 319.7
ps below its root; R11 as landed: 359.9 to 404.2 ps; 337.6 to 376.4 ps
with copies of its widely spread clock gates, which the equivalence step
could not pair and which were taken back). Its registers are clocked 139
to 160 ps after the slices', which costs every port path of the top and
the crossings between the levels. The cause of the longer tree is open. Every
miss is listed in `signoff/pending` with its figure and cause.

**RTL freeze** is declared at commit `8901bc3` with the outline of the
specification (section Trial layout); the changes since then each come from
a run or a review (`doc/design_review.rst`, rows 14 to 25). The die keeps
its frozen outline, 392.47 x 588.60 um (231,009 um2). The slice, sized by
the flow at 63% utilization, is now 172.96 x 198.72 um (34,371 um2), within
its frozen area of 34,745 um2.

Figures are from the layouts of run R11 and the runs named in each row
(`runs/runs.rst`). The slice's are those of commit `c6cf3fc`. The top's
sign-off figures (T5) and the rows marked so are from the top with copies
of its clock gates (commit `6b703e7`); the flat setup, insertion and skew
at SS are from the top without them, as commit `c6cf3fc` builds it.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS with OCV | 709 ps | slice +10.3 ps; top -99.3 ps (1,289 of 25,719 endpoints, T5) | S8, T5 |
| Hold at SS, TT and FF | 0 ps | slice +5.5 ps, top +5.9 ps | S8, T5 |
| Flat timing between the levels, setup at SS | met | top to slice -33.11 ps; slice to top -64.65 ps | flat timing of R11 |
| Flat timing between the levels, hold at FF | met | top to slice -12.17 ps; slice to top +34.72 ps (with the gate copies; not run without) | flat timing of R11 |
| Flat timing in scan shift | met | not run on R11 (R10: setup met, hold at FF +13.60 ps, +27.68 ps) | flat timing of R10 |
| Clock insertion, flat | 650 ps clk, 765 ps cfg_clk | 697.5 ps clk at SS (633.6 ps cfg_clk with the gate copies) | flat timing of R11 |
| Clock skew, flat | 120 ps | 179.4 ps clk (14.3 ps cfg_clk with the gate copies) | flat timing of R11 |
| Port skew at the port registers | sign-off bar | slice met; top met (T5) | S8, T5 |
| Router violations | 0 | slice 0, top 0 | R11 |
| DRC | no class beyond a stock block's | slice clean; top clean (T5, 472 of 2,360 windows) | S8, T5 |
| LVS | clean | slice clean, top clean | S8, T5 |
| Static IR drop | 1.0% slice, 2.0% top | slice 0.375%; top 2.44% VDD, 2.35% VSS (T5) | S8, T5 |
| Power (workload, TT) | | slice 53.8 mW, top 302.6 mW (T5) with the four slices | S8, T5 |
| Throughput, sustained workload | at least 850 headers per 1,000 cycles | 892 | testbench `workload`, RTL and netlists |
| Throughput, no collisions | 1 header a cycle | 1,000 per 1,000 cycles | testbench `back_to_back` |
| Latency without collisions | at most 14 cycles | 14 | testbench `workload` |
| Coverage | 90% lines and branches | 100% of lines and branches | S8, T5 |
| Mutants | sign-off bars | slice 100%; top passes | S8, T5 |
| Slice cells | about 70,000 | 46,885 synthesized, 72,608 placed | S8 |
| SLVT share | at most 25% a level | slice 18.4%, top 18.6% of cells (with the gate copies) | `make check-final`, R11 |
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
- The slice: SIGNOFF PASS in its whole run S8 and under the release bars,
  after the V0 enclosure repair closed its last drc rule
  (`runs/r11_v0_repair_and_top_tree.rst`).
- Flat timing between the levels in both modes at SS and FF, with clock
  insertion and skew, on R10 (`runs/flat_timing_r10.rst`); lost again in
  R11 (see Open).
- Top setup from -176.3 ps (R5) to -35.7 ps (R10), output setup, minimum
  period, SLVT share (26.2% to 16.6%) of the top, on R10; setup of the
  slice.
- Release 1.0 from a clean checkout (`runs/release_1_0.rst`).

Open (each miss is in `signoff/pending` with its figure):

- The top's register tree (R11, as landed): 359.9 to 404.2 ps below its
  root, 67 to 85 ps longer than R10's after the top was rebuilt on the
  repaired slice. It clocks the top's registers 160 ps after the slices'
  and gives flat `clk` insertion 697.5 ps (650) and skew 179.4 ps (120),
  and setup from top to slice -33.11 ps and slice to top -64.65 ps at SS;
  with the gate copies, hold from top to slice read -12.17 ps at FF. The
  cause was not found (run record R11).
- Setup of the top at SS in its own sign-off, -99.3 ps in T5 (R10:
  -35.7 ps): `in_header` into the slices and `out_ready` into the output
  stage, whose port budgets count from the mean of the top's late
  registers.
- Static IR drop of the top, 2.44% on VDD and 2.35% on VSS against 2.0%
  (T5), both worst at a clock leaf buffer in the east strip; bumps of both
  rails in every row removed T4's gap at the north edge.
- The electrical check of T5: `s_axi_araddr[6]` drove a repair's gate
  without a buffer in that layout; the landed layout has a buffer there,
  but no whole run has read it.
- Equivalence of a top with copied clock gates: the equivalence step ended
  inconclusive, so the copies were taken back.
- Release checks not run: `signoff run --release` at the top; flat timing
  in scan shift on R11.
- Known weaknesses: two surviving mutants found earlier (a counter's bit
  23; the dispatch queue's launch records, which any 8-cycle reset empties);
  the RTL's assertions fire on random start states before reset; 22 bits of
  the first hash register are compared by random simulation in the RTL
  comparison, not proved; the flow's slack reads a few ps from sign-off's;
  the top's register tree depends on the slice's timing views through the
  top's placement, so that a small change in the slice moves it by tens
  of ps.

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
