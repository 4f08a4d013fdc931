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

![Top GDS, run R16's route with run R19's ECO and the tile of run R19](runs/images/vsp_top_final.png)

The design is **not signed off**. Both levels go through the whole flow
to GDS and through `signoff run`, dirty. The tile (run R19) is R18's
placement and first detailed pass taken up again by a second pass of the
router to iteration 40: 66 router markers are left (R18: 644), all in
one strip at the west edge of column `s`, which its routing check and
LVS (25 shorts) show, and it misses setup by 0.687 ns at the slow corner.
The top (run R16's route with run R19's ECO, on R19's tile views) routes
without a marker or antenna miss, meets hold and the SRAM pins' limits at
sign-off, and misses setup by 0.010 ns on 1 endpoint (the scan-enable
input to a tile). Its ECO now balances the clocks of the registers that
exchange data with the tiles: flat timing reads 0.360 ns of register
skew across the boundary at the slow corner on one pair (R18: 0.453 ns,
257 pairs over 0.300 ns). The databases, GDS and views below are these,
and `signoff/pending` lists every miss with its figure.

Run R20 built the tile again from a clean checkout with `make`: it
repeated R18's global route and first detailed pass and R19's second pass
marker for marker (66 left; synthesis to the end of the route took 3
hours 27 minutes, the route on ten threads), once the second pass ran in
a session of its own. A partial placement blockage now caps the cell density of the band
at column `y`'s east edge where those markers lay: in its trial the
global route read -0.444 ns (R18: -0.660) and the first detailed pass
ended with 441 markers (R18: 644), but after its second pass's
iteration 20 it held 314 against R19's 269. That second pass had not
ended at this landing, so the landed figures are still R19's.

Runs R15 to R20 changed the flow and the RTL for the causes that R14
showed (records `runs/r15_fitted_estimate.rst`,
`runs/r16_tile_density_top_gap.rst`, `runs/r17_table_bits.rst`,
`runs/r18_rtl_check_eco.rst`, `runs/r19_second_pass_boundary.rst` and
`runs/r20_clean_checkout_band.rst`):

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
  loads resized; on R17's tile views R16's top then met setup
  (+0.011 ns), clock slew and the SRAM pins' limits at sign-off.
- Tile ECO (R18): a routed database that kept markers is passed on
  unrepaired, since the ECO's short route of its nets made R18's tile
  worse (1,308 markers and -1.593 ns, against 644 and -0.697 ns).
- Tile route (R19): a first pass that ends with markers is taken up
  again on its own wires by a second pass in the router's single-step
  mode, with the router's own schedule from the iteration after the first
  pass's last (15 to 40); R18's 644 markers fell to 66 in 3 hours 45
  minutes on twelve threads.
- Top ECO (R19): the tiles are delayed by buffers between their branch
  buffers and clock pins, and early boundary registers by buffers at the
  highest tree node (or register) that holds only early ones, on nets of
  at most 120 um, which the ECO routes again on Metal4 and Metal5; delay
  cells on near-critical paths are swapped for shorter ones where hold
  allows.
- Tile route (R20): the second pass starts in a new session from the
  first pass's database; stepped on in the first pass's session it found
  every marker twice and took another course.
- Tile placement (R20): a partial blockage holds the global placement to
  45% cell density in the band from x 306 to 330 um and y 380 to 640 um,
  where the scalar base tables' gates and component `y`'s adders met at
  72% and about 270 of the first pass's 482 shorts lay.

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
table is `runs/runs.rst`. The landed databases are run R19's tile and
run R16's top with run R19's ECO. The tile was made by `make` in three
steps: synthesis to global route and the detailed route's first pass are
run R18's (RTL and flow of commit 9ead1df, first pass with the flow of
8e03102); the second pass ran with the flow of commit 6adbd02 on that
first pass (`ROUTE_RESUME=1`, twelve threads); the ECO, finishing stage,
GDS and views ran with the flow of commit 2fb8f5b (`make tile`). The top
is R16's routed database (`9_route.odb`, flow of commit 5b79467), taken
through the ECO, finishing, stream and view scripts of commit 2fb8f5b on
R19's tile views and GDS; those scripts were run directly, since `make`
would have rebuilt the top from its floorplan on the changed tile
Liberty. The sign-off figures come from `signoff run --record` of both
levels on those databases (every check but the DRC, eight jobs) and from
a DRC run of the tile apart (`--only drc`); the top's DRC was not run on
this GDS. The own scripts ran on the same databases (`make own-checks`).
CI (`bash .ci/run`) is run on a clean clone before each landing; its
last result is given at the end of the Status section.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, reference program | at most 24 cycles a vertex | 20.36 | bench, `test=workload` |
| Issue to dependent issue | at most 10 cycles | 6.00 | bench, `test=latency` |
| Line and branch coverage | 90% each | 100% and 100% at both levels | R19 sign-off runs of both levels |
| Mutants caught (top) | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | R19 sign-off run of the top |
| Mutants caught (tile) | 26 of 30, 14 of 20 | 30 of 30, 16 of 20 | R19 sign-off run of the tile |
| Tile setup slack, global route, slow corner | no worse than -0.1 ns before detailed routing | -0.444 ns (TNS -7.133), hold met, with the band's blockage (R20 trial); -0.660 ns (TNS -11.045, 30 endpoints) in R18 and in R20's clean checkout, without it | R20, open |
| Top setup slack, global route, slow corner | no worse than -0.1 ns before detailed routing | -0.215 ns (TNS -4.081, 51 endpoints), hold met, on the fitted estimate | R16, open |
| Global route overflow | none | 0 at both levels in every route taken on | R16, R18 |
| Tile detailed route | no marker | 66 markers after a second pass to iteration 40 (644 after the first pass's iteration 14), all at the west edge of column `s`, passed on by the ECO; 49 antenna nets (no antenna round after a route with markers) | R19, open |
| Top detailed route | no marker | 0 markers; 171, 25 and 4 antenna nets repaired in three rounds, none left | R16 |
| Tile slack, extracted at maximum RC | no negative slack | setup -0.690 ns (flow), -0.687 ns (sign-off, func slow, 62 endpoints, worst from the scalar operand to the table registers); hold met | R19, open |
| Top slack, extracted at maximum RC | no negative slack | setup -0.021 ns (flow, 2 endpoints), -0.010 ns (sign-off, func slow, 1 endpoint, the scan-enable input into a tile); hold +0.038 ns at fast (flow), +0.042 ns (sign-off) | R19 ECO on R16's route, R19's tile views, open |
| Top and tile registers clocked together | within 300 ps | flat timing: largest skew across the levels 0.360 ns at slow on 1 of 2,554 register pairs (R18: 0.453 ns, 257 pairs over 0.300 ns), 0.198 ns at fast | R19, open |
| Static IR drop | tile 1.0%, top 2.0% (3.0% at the tile's cells under the top) | own estimate at 10% activity: tile's own 0.47% VDD, 0.45% VSS; top's own 0.82% VDD, 0.68% VSS; 1.29% VDD and 1.13% VSS at the tile's cells; sign-off's drop check passes at both levels (the tile's power taken from its Liberty only at the top) | own script and sign-off, estimates, R19 |
| DRC, LVS | clean | tile: 25 LVS shorts and 5 DRC results (M2.b 4, M3.b 1), all at the route markers (R19); top LVS: 12 of 13 items pass, the tile inside waits on the tile's own sign-off; top DRC not run on this GDS (R16's GDS with R14's tile: no result outside the tiles in the wells, front-end and back-end decks, the maximal deck unfinished) | R19, R16, open |
| Antennas | clean | tile: 49 nets; top: none | R19, open |
| Netlist against RTL | equal | passes at both levels | R19 |
| Tile size | about 18,000 cells (estimate) | 38,667 cells without buffers, 48,328 at global route | R18 |
| Top's own size | about 11,000 cells (estimate) | 16,274 cells at global route | R16 |
| Utilization, tile | 58% start | 57.1% placed, 63.2% at global route | R18 |
| Utilization, top | 52% start | 48.1% placed, 50.4% at global route | R16 |
| Channels between tiles | at most 30 um | 29.76 um | R16 |

The flow times the slow corner on the extraction scaled by 1.12 and the
fast one by 0.88, as sign-off times them at maximum and minimum RC; the
tile's flow figure (-0.690 ns) and sign-off's (-0.687 ns) agree within
4 ps (R19).

## Die outline

| Level | Width (um) | Height (um) | Utilization |
|---|---|---|---|
| `vsp_tile` | 820.32 | 1,391.04 | 57.1% placed, 63.2% at global route (R18); 57.4% and 63.1% in R17 |
| `vsp_top` | 3,370.56 | 2,114.62 | 48.1% placed, 50.4% at global route (R16), counted outside the tile row |

## Status

Closed:
- Specification, interface, review table, floorplan derivation and
  verification document (`doc/`).
- RTL of every unit at full size, frozen (commit 9ead1df).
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
- The top's detailed route: no marker and no antenna miss (R16, and
  after R19's ECO).
- Sign-off checks passed: at both levels lock, design, size, structure,
  equiv, rtl, placement, grid, crossings, parasitics, corners, bench,
  coverage, mutants, gatesim, power, drop (ir), electrical, sdc,
  constrained and exceptions; at the top also macros, antenna, routing
  and clocks.
- Own scripts with bad inputs that each rejects: flat timing across the
  levels, supply drop at the tile's cells, scan shift through every chain,
  a four-state reset simulation in Icarus, and the floorplan and slice
  checks (`make own-checks`, `make own-cases`, `make xprop`,
  `make xprop-cases`). On the landed databases the drop, scan shift,
  floorplan and slice checks pass.

Open (each sign-off miss stands in `signoff/pending` with its figure):
- The tile's detailed route ends with 66 markers after its second pass
  (iteration 40), all in the strip at the west edge of column `s`; hence
  its routing, DRC (5 results), LVS (25 shorts) and antenna (49 nets)
  misses, and the top's LVS and levels items, which wait on the tile.
  The ECO passes a routed database with markers on unrepaired.
- Tile setup at the slow corner: -0.687 ns (62 endpoints); tile clock
  slew at the typical corner: 156.35 ps against 150 on 3 pins.
- Top setup at the slow corner: -0.010 ns on 1 endpoint (scan-enable
  input into a tile).
- Flat timing: register skew across the levels 0.360 ns at slow on one
  pair (a register on a 467 um clock net that the ECO's balancing
  leaves); setup -0.690 ns at slow, the tile's own paths.
- DRC: the top's DRC was not run on this GDS; on R16's GDS the top's
  maximal deck ran for more than four hours without finishing.
- `make signoff` has not run from a clean checkout to its end. In R20 it
  built the tile from a clean checkout to its routed database and
  repeated R18's and R19's figures (the second pass once more with
  `ROUTE_RESUME=1` after the fix above); the top was started after it and
  had not ended at this landing. The tile alone takes about three and a
  half hours on ten threads, most of it in the second pass.
- The tile with the band's blockage (R20): first pass 441 markers, 314
  after the second pass's iteration 20 (R19: 269), not ended at this
  landing; the tile's figures above are
  R19's, which the flow before the blockage gave.
- The tile is about twice the size the plan estimated. The locked planned
  size of the tile is 36,000 cells, twice the requirements' estimate of
  18,000, and the synthesized tile lies within the 1.5 times that the size
  check allows.

CI (`bash .ci/run`) passed on a clean clone of commit 9dd0a5f (415 seconds) with an empty HOME; later commits change only text.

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
