# Bayou-VSP

Bayou-VSP is the vertex shader array of a cluster-display GPU in IHP SG13G2
at 133.33 MHz (7.5 ns at 1.08 V, 125 C). Four identical shader tiles
(`vsp_tile`, hardened once) sit in a row under one top (`vsp_top`), which
holds the 12 SRAM macros for the instruction, constant and vertex stores, the
constant arbiter and hub, the feeder, the drain and a register port on its
own 50 MHz clock. Each tile runs one vertex thread and issues one 64-bit word
a cycle that pairs a vec4 operation with a scalar function. The
specification and the interface document, which gives the ports and
registers, are in `doc/`.

![Top placement, run R13](runs/images/vsp_top_place.png)

The design is **not signed off**. The top is routed with no router marker,
repaired on its extracted parasitics and finished (fill, final database,
SPEF) on the tile's global-route views (run R13). The tile's detailed route
had not finished when this pass was landed (run R12), so neither level has
a GDS yet, and the tile has no routed database or hand-off view from one.

## RTL freeze

The RTL is frozen at the content it has had since commit b901696. The
first full pass through the flow called for no RTL change: the top's
overflow was cured by its floorplan and by buffers at the macro rows' gaps
(run R9), and the shared store write bus that was considered was not needed.
A later RTL change needs a reason from a report, a review finding or a
failing test.

## Targets and results

The table below holds the targets against the measured results, with the
run that gave each figure. The runs are described in `runs/`, and their
table is `runs/runs.rst`. Run R12 (tile) was made with the flow of commit
6b49c8b, and run R13 (top) with that of commit 2c5d74c up to the detailed
route and of commit 68ae7c7 for the ECO and finishing stages. The top's
sign-off figures come from `signoff run signoff/vsp_top.toml --record` on
the database of run R13 with the configuration of commit fa8d9c1, and the
bench, coverage and mutant figures from the same run and the tile's. CI
(`bash .ci/run`) passed on a clean clone of commit 5e91245 with an empty
HOME in 9 minutes; later commits change only text.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, reference program | at most 24 cycles a vertex | 20.36 | bench, `test=workload` |
| Issue to dependent issue | at most 10 cycles | 6.00 | bench, `test=latency` |
| Line and branch coverage | 90% each | 100% and 100% at both levels | `--only coverage` |
| Mutants caught (top) | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | sign-off run |
| Mutants caught (tile) | 26 of 30, 14 of 20 | 30 of 30, 16 of 20 | sign-off run |
| Tile setup slack, global route, slow corner | no worse than -0.1 ns before detailed routing | -0.004 ns (TNS -0.008) after the antenna diodes, hold +0.050 ns | R12 |
| Top setup slack, global route, slow corner | no worse than -0.1 ns before detailed routing | -0.256 ns (TNS -2.03) after the antenna diodes, hold -0.086 ns | R13, open |
| Global route overflow | none | 0 at both levels | R12, R13 |
| Tile detailed route | no marker | 1,011 markers after iteration 21 of 30, still running at the landing; the markers crowd squares of high pin density | R12, open |
| Top detailed route | no marker | 0 markers, 1 antenna miss after three rounds | R13 |
| Top setup and hold, extracted, flow's own timing | no negative slack | +0.006 ns setup slow, +0.051 ns hold fast, after the ECO | R13 |
| Top slack by sign-off, every mode, both corners | no negative slack | setup -0.384 ns, recovery -0.303 ns, hold -0.003 ns | R13, sign-off, open |
| Top and tile registers clocked together | within 300 ps | tile means within 216 ps of the top's (clock tree); flat timing 546 ps worst pair (tile estimated) | R13, open |
| Static IR drop | tile 1.0%, top 2.0% (3.0% at the tile's cells under the top) | not measured by sign-off (its power check cannot read the top's SPEF); own estimate at 10% activity: tile's own 1.37% VDD (over its 1.0%), top's own 0.77% VDD and 0.75% VSS (2.72% VSS in R11, before the row cut), 2.14% at the tile's cells | own script on R12 and R13, estimate, open |
| DRC, LVS | clean | not measured: no GDS | open |
| Antennas | clean | top: 1 net (ratio 227 against 200) | R13, open |
| Tile size | about 18,000 cells (estimate) | 36,880 cells without buffers, 44,781 at global route | R3, R12 |
| Top's own size | about 11,000 cells (estimate) | 15,542 cells at global route | R13 |
| Utilization, tile | 58% start | 57.8% start, 61.5% placed, 67.2% at global route | R3, R12 |
| Utilization, top | 52% start | 47.9% placed, 50.1% at global route | R13 |
| Channels between tiles | at most 30 um | 29.76 um | R13 |

The top's timing rests on the tile's views written from its global-routed
database (run R12), since the tile has no routed database yet. The flat
timing figures of the own scripts rest on the tile's global-route estimate
as well (`doc/verification.rst`, section 9), so they are marked as
estimates.

## Die outline

| Level | Width (um) | Height (um) | Utilization |
|---|---|---|---|
| `vsp_tile` | 820.32 | 1,391.04 | 55.5% placed, 60.6% at global route (R14); 67.2% at global route in the first outline of 1,239.84 um (R12) |
| `vsp_top` | 3,370.56 | 2,114.62 | 47.9% placed, 50.8% at global route (R14), counted outside the tile row |

## Status

Closed:
- Specification, interface, review table, floorplan derivation and
  verification document (`doc/`).
- RTL of every unit at full size, frozen.
- Reference model and self-checking testbench, 12 runs, all passing, with
  100% line and branch coverage at both levels.
- Synthesis, scan replacement and stitching, power grid, placement, clock
  trees and global routes of both levels without overflow. The top's tree
  accounts for the tiles' insertion delay (runs R11, R13).
- The top's detailed route with no marker, its ECO on extracted parasitics
  and its final database (run R13). The top's whole sign-off run on it
  reads SIGNOFF OPEN with 18 checks passed, among them placement, macros,
  grid, routing, corners, gate-level simulation, equivalence with the
  synthesised netlist and with the RTL, sdc, constrained and exceptions.
  The structure check passes as well once the 43 outputs that are constant
  by design are listed with their reasons (`--only structure`, after that
  run).
  The tile's whole run reads SIGNOFF OPEN with 7 passed, every check of a
  final database waiting on its route.
- Own scripts with bad inputs that each rejects: flat timing across the
  levels, supply drop at the tile's cells, scan shift through every chain,
  a four-state reset simulation in Icarus, and the floorplan and slice
  checks (`make own-checks`, `make own-cases`, `make xprop`,
  `make xprop-cases`).

Open (each sign-off miss stands in `signoff/pending` with its figure):
- The tile's detailed route (run R12) was still running at the landing,
  at 1,011 markers after iteration 21 of 30. Its markers crowd a few squares
  of the datapath columns with 1.7 times the tile's pin density, on the only
  horizontal routing layer the tile has (Metal3); the padding of the AOI and
  OAI cells slowed the route down against R8. A lower pin density in those
  squares, or a larger tile outline, is the next step. Until then the tile
  has no routed database, GDS or routed views, and the top has no GDS, so
  DRC, LVS and the levels check cannot run at either level.
- The top's sign-off misses (run R13): setup -0.384 ns on tile input paths
  timed with the tile's global-route views, recovery -0.303 ns from
  `rst_n`, hold -0.003 ns; slew on 118 pins and capacitance on 104 at the
  slow corner; one clock gate driving 16 sinks; clock-pin slew 185 ps at
  typical on one clock pin; one antenna net; the clock-domain crossings
  not yet listed with their schemes; four nets without parasitics
  and a SPEF that the power check cannot read, both from the bracketed names
  of the scan stage's port buffers (the scan stage now names them without
  brackets, which no run has used yet).
- The ECO stage repairs setup by sizing and pin swaps and hold by delay
  buffers only: buffering on the routed database stopped on stale guides,
  and the nets that `repair_design` buffered were routed again with long
  detours (run R13). Slew and capacitance misses after the route are left.
- Flat timing on the top's final database with the tile's global-route
  estimate misses setup by 0.824 ns and the 300 ps register skew across the
  tiles by 246 ps.
- `make signoff` has not yet been run from a clean checkout.
- The tile is about twice the size the plan estimated. The locked planned
  size of the tile is 36,000 cells, twice the requirements' estimate of
  18,000, and the synthesized tile lies within the 1.5 times that the size
  check allows.

## Use

The test command, which CI runs, is:

    make ci

It runs the functional sign-off groups (lock, design, bench, mutants,
coverage) of both levels, the tile through global placement with the
floorplan and slice checks, and early sign-off runs of both levels.

Each stage saves a database under `build/<level>/` and is rebuilt when the
content of its inputs changes. The stages are `tile-synth` to `tile-gds` and
`top-synth` to `top-gds` (`-floorplan`, `-scan`, `-pdn`, `-gpl`, `-place`,
`-cts`, `-grt`, `-route`, `-eco`, `-final`, `-gds`), with `tile-views` and
`top-views` for the hand-off views. `make signoff` builds both levels to
GDS with their views, runs `signoff run` on each level and then the own
scripts. `THREADS` sets the thread count (4 by default) and
`ROUTE_THREADS` that of detailed routing (8). `ROUTE_RESUME=1` lets the
detailed-route stage take its first pass from the database that an earlier
run of it kept (`9_route_first.odb`).

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF
PASS signs a level off), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, GNU make and Python 3, with the IHP
SG13G2 PDK under `$PDK_ROOT` and OpenROAD-flow-scripts' platform files
under `$FLOW_HOME`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Reference model, testbench and four-state testbench |
| `constraints/` | SDC of each level, modes `func`, `shift` and `capture` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and settings per level |
| `scripts/` | Table generator and the project's own checks |
| `signoff/` | Sign-off configurations and locked limits |
| `designs/` | Design descriptions for sign-off |
| `doc/` | Specification, interface, review, floorplan, verification |
| `runs/` | Run table, run records and layout pictures |
| `tests/cases/` | Bad inputs that the own checks must reject |
