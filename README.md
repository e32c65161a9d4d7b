# Omdurman-MAU

Omdurman-MAU is one exact-match match-action stage of a multi-tenant switch
pipeline, in ASAP7 at 1.41 GHz (709 ps). Each header (64 containers of 32
bits and a 6-bit tenant) is looked up in two tables of its tenant, and the
action words of the entries that hit rewrite its writable containers. The
stage takes one header a cycle with a latency of 13 cycles. The top level
`mau` holds key select, hash, tenant context, dispatch, the action memory
and configuration (AXI4-Lite at half the core clock). The hardened partition
`mau_slice` is placed four times and holds the match memories, header
buffers, ALUs and output buffers. There are 42 SRAM macros.

![Placed top (left) and slice (right)](doc/images/placed.png)

The picture is made by `make readme-picture` from the placed databases.

## Status

Both levels are laid out to GDS at full size: clock trees (the top with a
placed trunk to the slice taps), detailed routing, a repair on the routed
database, fill and the GDS merge. The sign-off command has run whole on
the slice and on the top. The design is **not signed off**: setup misses at
SS at both levels and across them, flat clock insertion is 41 ps over its
limit, the top has slightly too many SLVT cells, and the top's IR drop is
far over its share. Every miss is listed in
`signoff/pending` with its figure.

**RTL freeze** is declared at commit `8901bc3`, with the outline
of the specification (section Trial layout): slice 172.96 x 200.88 um
(34,745 um2), die 392.47 x 588.60 um (231,009 um2), 1.5 times as tall as
wide. Later RTL changes need a reason from a report, a review or a failing
test.

Figures are from commit `c0aea46`, with the run named in each row
(`runs/runs.rst`). S3 is the slice's whole sign-off run, T2 the top's.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS with OCV | 709 ps | slice -49.6 ps (sign-off), top -76.2 ps (sign-off) | S3, T2 |
| Hold at FF and SS | 0 ps | slice met (sign-off), top met (sign-off) | S3, T2 |
| Flat timing between the levels, setup at SS | met | top to slice -141.9 ps (`out_ready`), slice to top -48.4 ps | flat timing of R3 |
| Flat timing between the levels, hold at FF | met | met: top to slice +31.3 ps, slice to top +57.4 ps | flat timing of R3 |
| Clock insertion, flat | 650 ps clk, 765 ps cfg_clk | 691.0 ps clk, 637.9 ps cfg_clk at SS | flat timing of R3 |
| Clock skew, flat | 120 ps | 106.7 ps clk, 10.5 ps cfg_clk | flat timing of R3 |
| Router violations | 0 | slice 0, top 0 | R3 |
| DRC and LVS | clean | slice clean; top DRC clean (174,196 markers of rules that stock blocks break, not judged), LVS clean | S3, T2 |
| Static IR drop | 1.0% slice, 2.0% top | slice 0.44%, top 16.8% on VDD and 16.5% on VSS | S3, T2 |
| Power (workload, TT) | | slice 51.1 mW, top 289 mW (total of the IR analysis) | S3, T2 |
| Throughput, sustained workload | at least 850 headers per 1,000 cycles | 892 | testbench `workload`, RTL and netlists |
| Throughput, no collisions | 1 header a cycle | 1,000 per 1,000 cycles | testbench `back_to_back` |
| Latency without collisions | at most 14 cycles | 13 | testbench `workload` |
| Coverage | 90% lines and branches | 431 of 431 lines, 177 of 177 branches | sign-off coverage check |
| Mutants | sign-off bars | 29 of 30, control 19 of 20 | sign-off mutants check |
| Slice cells (estimate) | about 70,000 | 48,860 synthesized, 74,797 placed | S3 |
| SLVT share | at most 25% a level | slice 13.3%, top 26.2% of cells | `make check-final`, R3 |
| Slice utilization | 63% | 64.5% placed (within 2 points) | floorplan check, R3 |
| Outline | 1.5 times as tall as wide | 392.47 x 588.60 um | RTL freeze |
| Channels between slices | at most 12 um | 11.98 um | floorplan check |

The SRAM macros have typical views only, so every figure on a path through
them, and the power and IR figures, are estimates.

## Closed and open

Closed:

- Specification, interface and design review table (`doc/`).
- RTL of both levels at full size, one module per file (`rtl/`), frozen.
- Reference model and self-checking testbench, twelve runs, passing on the
  RTL and on the slices' synthesized and routed netlists in the sign-off
  command's bench and gate-level checks (`tb/`, `doc/verification.rst`).
- Constraints by level and mode, with slice port budgets for setup and hold
  (`constraints/`, Interface note).
- The flow as make-driven Tcl stages at both levels: synthesis, floorplan,
  scan swap, power grid, placement with scan stitching, clock tree (the
  top's on a placed trunk), detailed routing, repair on the routed
  database, fill, GDS, and LEF and Liberty views per corner written one
  corner a session (`flow/`).
- `make handoff`: GDS, LEF, Liberty per corner, netlist, SPEF and SDCs of
  both levels with a manifest.
- Equivalence of each level's final netlist with its RTL, in CI.
- Scan shift simulation through all 4 slice and 16 top chains, and a
  four-state run in which no control output is unknown after reset.
- Own checks: floorplan, flow (slack and router violations against this
  list), final layout (SLVT share, routing layers, placement), flat timing
  at SS and FF with flat clock insertion and skew. Each was seen to fail on
  a bad input (`runs/own_checks.rst`).
- The whole sign-off of the slice: everything but setup slack passed in S3,
  including DRC, LVS, IR, power, gate-level simulation and crossings.
- The whole sign-off of the top (T2): 24 checks passed, among them DRC,
  LVS, routing, gate-level simulation, crossings, mutants, sdc, clocks and
  exceptions; equiv, rtl, IR, slack and levels failed.

Open (each miss is listed in `signoff/pending` with its figure):

- Setup at SS: the slice's `out_ready` path into the select flops (-49.6 ps
  at sign-off, 149 ps of slice share), the top's `in_valid` into the slot
  clock gate, and flat `out_ready` from the top's pin to the slices.
- Flat clock insertion of `clk`, 691 ps against 650 ps.
- SLVT share of the top, 26.2% of its cells.
- Static IR drop of the top: 16.8% on VDD and 16.5% on VSS against 2.0%, worst at the
  slices' centres and 5 to 8% over the band. The top grid has not been
  diagnosed yet.
- The top's equivalence and RTL comparison in the sign-off command fail
  only on the 16 slice scan inputs that the top's chains join in layout,
  which `[[inserted]]` cannot name (a 'tool:' row); the project's own
  equivalence check of the final netlists stands in and passes.
- The slice's shift-mode SDC now sets its hold budgets to 0; the sign-off
  check that found this passes in the early run, and the whole run has not
  been repeated.
- `make signoff` has not yet been run from a clean checkout.

## Use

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
the slice and then the top, and the project's own checks; it runs outside
CI. Other targets: `make synth`, `make layout`, `make route`, `make final`,
`make abstract-slice`, `make abstract-top`, `make handoff`, `make check-final`,
`make flat-timing`, `make bumps`, `make pictures`, `make check-floorplan`,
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
