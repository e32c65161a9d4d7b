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

The RTL and testbench are complete at full size, and both levels are laid
out through clock trees and detailed routing. The design is **not signed
off**: setup misses after routing, and fill, GDS and the whole sign-off run
are not done yet.

Figures are from commit `acf31f8`, with the run named in each row
(`runs/runs.rst`).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS with OCV | 709 ps | slice -135.1 ps, top -106.5 ps after routing (-25.2 and -13.0 at placement, P7) | R1 |
| Hold at FF | 0 ps | slice -1.6 ps, top +6.0 ps (flow report) | R1 |
| Router violations | 0 | slice 0, top 23 (power straps) | R1 |
| Throughput, sustained workload | at least 850 headers per 1,000 cycles | 884 | testbench `workload`, RTL |
| Throughput, no collisions | 1 header a cycle | 1,000 per 1,000 cycles | testbench `back_to_back`, RTL |
| Latency without collisions | at most 14 cycles | 13 | testbench `workload`, RTL |
| Slice cells (estimate) | about 70,000 | 49,444 synthesized at `WRITABLE` = 14 | P7 |
| Top cells (estimate) | about 38,000 | 15,537 synthesized | P7 |
| SLVT share | at most 25% a level | slice 12.6%, top 11.2% (placement) | P7 |
| Slice utilization | 63% | 64.2% | P7 |
| Outline | 1.5 times as tall as wide | 392.47 x 588.60 um | P7 |
| Channels between slices | at most 12 um | 11.98 um | P7 |
| Clock insertion delay | 650 ps clk, 765 ps cfg_clk | slice registers 347 to 385 ps at SS; flat not measured | R1 |
| Clock skew, flat | 120 ps | not measured | |
| Static IR drop | 1.0% slice, 2.0% top | not run | |
| Flat timing across both levels | met at SS and FF | not run | |
| DRC and LVS | clean | not run | |

## Closed and open

Closed:

- Specification, interface and design review table (`doc/`).
- RTL of both levels at full size, one module per file (`rtl/`).
- Reference model and self-checking testbench, ten runs, all passing on the
  RTL in the sign-off command's bench check (`tb/`, `doc/verification.rst`).
- Constraints by level and mode (`constraints/`).
- Synthesis, scan flop swap, floorplan, power grid, placement with scan
  stitching, and the slice's abstract and timing views, driven by make.
- Equivalence of each level's placed netlist with its RTL.
- Mutant testing in CI: 29 of 30 mutants caught (at least 26 needed) and
  19 of 20 in control logic (at least 14), with the two survivors explained
  in `doc/verification.rst`.
- Line and branch coverage of the RTL by the testbench, in CI: 429 of 429
  lines and 177 of 177 branches.
- Scan shift simulation through all 4 slice and 16 top chains of the
  placed netlists, and a four-state run in which no control output is
  unknown after reset.
- Floorplan and flow checks, and the early sign-off run of both placed
  databases.

Open (each miss is listed in `signoff/pending` with its figure):

- Setup after routing: slice -135.1 ps on the header buffer head's clock
  gate enable from `act_valid`, top -106.5 ps with slice views that carry
  no clock tree (`runs/r1_first_route.rst`). At placement: slice -25.2 ps,
  top -13.0 ps.
- Clock insertion: the slice alone is about 370 ps, so flat insertion will
  pass 650 ps unless the top gets its own trunk.
- 23 router violations on the top's M8 and M9 straps.
- Fill, GDS, hand-off views, the whole sign-off run at both levels, flat
  timing, IR drop, and the own scripts for clock insertion and skew.
- RTL freeze, which waits for the first routed pass.

## Use

The test command is

    make test

It runs the bench check with coverage and mutants, the four-state reset
run, the flow at full size through detailed routing, the floorplan and flow
checks, the early sign-off of both placed databases, equivalence of the
routed netlists and the scan shift simulation, and ends with a count of
passed and failed steps.
`build/` should be a link to a folder under `/var/cache`.

Other targets: `make synth`, `make layout`, `make route`, `make abstract-slice`,
`make pictures`, `make check-floorplan`, `make equivalence`.

## Tools

The project needs the sign-off command `signoff` (version 1.6d), which
judges every level; only its SIGNOFF PASS counts as signed off. Synthesis,
the router, the simulator and the equivalence checker are named, with their
versions and the steps that each runs, in `tools/README.rst`. The flow also
uses OpenROAD (pictures), Verilator and the ASAP7 kit with its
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
