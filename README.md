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

![Top GDS, run R16 with the tile of run R17](runs/images/vsp_top_final.png)

The design is **not signed off**. Both levels go through the whole flow
to GDS and through `signoff run`, dirty. The tile (run R17) ends its
detailed route after iteration 14 with 651 router markers (900 after its
ECO), which its DRC (156 results) and LVS (111 shorts) show, and misses
setup by 0.524 ns at the slow corner; the top (run R16's route with
run R18's ECO, on R17's tile views) routes without a marker or antenna
miss and meets setup (+0.011 ns), hold, clock slew and the SRAM pins'
limits at sign-off. The databases, GDS and views below are these, and
`signoff/pending` lists every miss with its figure. Run R18's tile, from
the RTL of this commit, is being routed; until it lands, the landed tile
is R17's, whose netlist comes from the RTL before commit 9ead1df (the
table bit as an index; same function).

Runs R15 to R18 changed the flow and the RTL for the causes that R14
showed (records `runs/r15_fitted_estimate.rst`,
`runs/r16_tile_density_top_gap.rst`, `runs/r17_table_bits.rst` and
`runs/r18_rtl_check_eco.rst`):

- The wire estimate before extraction takes Metal3's and Metal5's
  capacitance fitted to the kit's extraction and scales each layer by the
  corner's RC factor (R15).
- Top: a buffer beside each SRAM's clock pin, a global-route overflow
  check that sees the incremental routes (R15), the top of row 3's centre
  gap left free for the north edge's port buffers, and Metal3 at no
  global-route adjustment (R16). R16's detailed route ended with no
  marker after three antenna rounds (171, 25 and 4 nets), and its ECO and
  finishing stages left -0.134 ns (flow) with hold met.
- Tile: the scalar unit's tables, about 1,640 gates whose terms the
  mapper shared among all 145 table bits, held most of the markers of
  R14 to R16c in one strip of column `s`, where the global route's guides
  put 2.6 times the Metal3 demand of a comparable box. From R17 each bit
  of each table is a module of its own (`vsp_scalar_table_bit`), mapped
  apart and flattened after mapping: no 50 by 100 um box holds more than
  1,058 Metal3 guides (1,486 in R16c), and the route ends with 651 markers
  after iteration 14 (2,128 in R16c, 939 in R15). The rest lie on the
  instruction queue's entry words in the north band and beside the
  tables in column `s`.
- RTL check (R18): the check compares the netlist with its optimised
  reading of the RTL, which turned each table bit's index into a
  constant table and merged the register ahead of it into the table;
  R17's synthesis maps the bits apart and keeps that register, so the
  check fell back on another reading and failed in the vector unit. The
  table bit is now a tree of two-input selects, and the check passes on
  R18's synthesis.
- Top ECO (R18): a long scan link on a critical driver leaves it through
  a buffer of its own, a register with a slow clock edge gets a clock
  buffer beside it, and SRAM pins near their limits get their driver or
  loads resized; R16's top then met setup (+0.011 ns), clock slew and the
  SRAM pins' limits at sign-off.

## RTL freeze

The RTL is frozen at the content of commit 9ead1df. Its change, the
scalar table bit written as a tree of two-input selects instead of an
index into its constant, has its reason in the tile's RTL-check report
of run R17 (record `runs/r18_rtl_check_eco.rst`); the function is the
same look-up. The change before it, commit f47eeef, the scalar tables
built one bit at a time, had its reason in the R16 record: the tile's
route markers lay among the tables' shared gates. The
function is unchanged (bench, coverage, mutants and gate-level simulation
pass). The first full pass called for no other RTL change: the top's
overflow was cured by its floorplan and by buffers at the macro rows' gaps
(run R9). A later RTL change needs a reason from a report, a review
finding or a failing test.

## Targets and results

The table below holds the targets against the measured results, with the
run that gave each figure. The runs are described in `runs/`, and their
table is `runs/runs.rst`. The landed databases are run R17's tile, made
with the flow and RTL of commit f47eeef from synthesis to GDS and views,
and run R16's top, made with the flow of commit 5b79467 (its floorplan
from cfa72fc) on R14's final tile views with whole-outline obstructions,
to its ECO, finishing stage and views; the top's GDS and views were then
made again on R17's tile GDS and views (the tile's abstract is the same
file), by the stream and view scripts run directly, since `make` would
have rebuilt the top from its floorplan on the changed tile Liberty. Run
R18 then took R16's routed top (`9_route.odb`) through the ECO, finishing,
stream and view scripts of commit 6d6a117, run directly in the same way,
on R17's tile views; the top's slack, electrical and clocks figures come
from a sign-off run of those checks (`--only`) on that database. At
the top, the flow of f47eeef differs from 5b79467 only in the synthesis
script's latch check and its kept-module setting, which the top leaves
empty. The sign-off figures come from `signoff run --record` of both
levels on those databases (configuration of commit f47eeef), run without
the DRC, and from a DRC run of each level apart (`--only drc`); the top's
DRC ran on R16's GDS with R14's tile inside. The own scripts ran on the
same databases (`make own-checks`). CI (`bash .ci/run`) is run on a clean clone before each landing; its last result is given at the end of the Status section.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, reference program | at most 24 cycles a vertex | 20.36 | bench, `test=workload` |
| Issue to dependent issue | at most 10 cycles | 6.00 | bench, `test=latency` |
| Line and branch coverage | 90% each | 100% and 100% at both levels | `--only coverage`, R17 |
| Mutants caught (top) | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | R17 sign-off run of the top |
| Mutants caught (tile) | 26 of 30, 14 of 20 | 30 of 30 (one by a hang), 16 of 20 | R17 sign-off run of the tile |
| Tile setup slack, global route, slow corner | no worse than -0.1 ns before detailed routing | -0.411 ns (TNS -10.737, 54 endpoints), hold met, on the fitted estimate (R17); -0.021 ns with the shared tables (R16c) | R17, R16c, open |
| Top setup slack, global route, slow corner | no worse than -0.1 ns before detailed routing | -0.215 ns (TNS -4.081, 51 endpoints), hold met, on the fitted estimate | R16, open |
| Global route overflow | none | 0 at both levels in every route | R16, R17 |
| Tile detailed route | no marker | 651 markers after iteration 14, 900 after the ECO; 50 antenna nets (no antenna round after a route with markers) | R17, open |
| Top detailed route | no marker | 0 markers; 171, 25 and 4 antenna nets repaired in three rounds, none left | R16 |
| Tile slack, extracted at maximum RC | no negative slack | setup -0.530 ns (flow), -0.524 ns (sign-off, func slow, 91 endpoints, worst from the instruction queue's head pointer); hold met | R17, open |
| Top slack, extracted at maximum RC | no negative slack | setup +0.006 ns (flow), +0.011 ns (sign-off, every mode and corner); hold +0.038 ns (sign-off) | R18 ECO on R16's route, R17's tile views |
| Top and tile registers clocked together | within 300 ps | flat timing: largest skew across the levels 0.478 ns at slow, 0.227 ns at fast | R16 and R17, open |
| Static IR drop | tile 1.0%, top 2.0% (3.0% at the tile's cells under the top) | own estimate at 10% activity: tile's own 0.71% VDD, 0.38% VSS; top's own 0.86% VDD, 0.72% VSS; 1.58% VDD and 1.10% VSS at the tile's cells; sign-off's drop check passes at both levels (the tile's power taken from its Liberty only at the top) | own script and sign-off, estimates |
| DRC, LVS | clean | tile: 111 LVS shorts and 156 DRC results (M2.b 144, M3.b 5, M4.b 3, M2.a 4), all from the route markers (R17); top LVS: 12 of 13 items pass, the tile inside waits on the tile's own sign-off; top DRC on R16's GDS with R14's tile: no result outside the tiles in the wells, front-end and back-end decks, the maximal deck unfinished | R17, R16, open |
| Antennas | clean | tile: 50 nets; top: none | R17, R16, open |
| Netlist against RTL | equal | top passes; tile: R18's synthesis passes (5 of 5 items); R17's netlist, still the landed one, fails in 220 registers of the vector unit (see `signoff/pending`) | R18, R17, open |
| Tile size | about 18,000 cells (estimate) | 38,798 cells without buffers, 48,206 at global route | R17 |
| Top's own size | about 11,000 cells (estimate) | 16,274 cells at global route | R16 |
| Utilization, tile | 58% start | 57.4% placed, 63.1% at global route | R17 |
| Utilization, top | 52% start | 48.1% placed, 50.4% at global route | R16 |
| Channels between tiles | at most 30 um | 29.76 um | R16 |

The flow times the slow corner on the extraction scaled by 1.12 and the
fast one by 0.88, as sign-off times them at maximum and minimum RC; the
tile's flow figure (-0.530 ns) and sign-off's (-0.524 ns) agree within
6 ps.

## Die outline

| Level | Width (um) | Height (um) | Utilization |
|---|---|---|---|
| `vsp_tile` | 820.32 | 1,391.04 | 57.4% placed, 63.1% at global route (R17); 55.8% and 61.0% with the shared tables (R16c) |
| `vsp_top` | 3,370.56 | 2,114.62 | 48.1% placed, 50.4% at global route (R16), counted outside the tile row |

## Status

Closed:
- Specification, interface, review table, floorplan derivation and
  verification document (`doc/`).
- RTL of every unit at full size, frozen (commit f47eeef).
- Reference model and self-checking testbench, all runs passing, with
  100% line and branch coverage at both levels.
- Both levels through the whole flow to GDS and hand-off views: synthesis,
  scan, power grid, placement with a buffer on every port, clock trees
  (the top's accounts for the tiles' insertion delay), global routes
  without overflow, detailed routes, antenna rounds where the route is
  clean, ECO on extraction scaled to sign-off's RC corners, fill, GDS,
  and the views (the tile's abstract and a Liberty view for each corner,
  each written in a run of its own; the top's GDS, abstract, Liberty,
  netlist, SPEF and SDC).
- The top's detailed route: no marker and no antenna miss (R16).
- Sign-off checks passed: at both levels design, size, structure, equiv,
  placement, grid, crossings, parasitics, corners, bench, coverage,
  mutants, gatesim, power, drop (ir), sdc, constrained and exceptions; at
  the top also macros, antenna, routing and rtl; at the tile clocks.
- Own scripts with bad inputs that each rejects: flat timing across the
  levels, supply drop at the tile's cells, scan shift through every chain,
  a four-state reset simulation in Icarus, and the floorplan and slice
  checks (`make own-checks`, `make own-cases`, `make xprop`,
  `make xprop-cases`). On the landed databases the drop, scan shift,
  floorplan and slice checks pass.

Open (each sign-off miss stands in `signoff/pending` with its figure):
- The tile's detailed route ends with 651 markers (900 after the ECO),
  392 of them on the instruction queue's entry words and the decode
  logic they feed in the north band, 252 in column `s` beside the table
  bits; hence its routing, DRC, LVS and antenna misses, and the top's
  LVS and levels items, which wait on the tile.
- Setup at the slow corner: tile -0.524 ns (91 endpoints).
- The tile's RTL check fails on R17's netlist, the landed one; R18's
  synthesis of the current RTL passes it, and R18's tile is being routed.
- Flat timing: register skew across the levels 0.478 ns at slow.
- The top's DRC on R16's GDS: three of the four decks found nothing
  outside the tile copies; the maximal deck ran for more than four hours
  and had not finished at landing; the top's GDS with R17's tile was not
  checked.
- `make signoff` has not yet been run from a clean checkout.
- The tile is about twice the size the plan estimated. The locked planned
  size of the tile is 36,000 cells, twice the requirements' estimate of
  18,000, and the synthesized tile lies within the 1.5 times that the size
  check allows.

CI (`bash .ci/run`) passed on clean clones of commits b7df14d and 9e1196b with an empty HOME, in 560 seconds each; later commits change only text.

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
