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

![Tile GDS, run R21](runs/images/vsp_tile_final.png)

The design is **not signed off**. Both levels go through the whole flow
to GDS and through `signoff run`, dirty. The tile (run R21, built by
`make signoff` from a clean checkout) ends its detailed route with 91
router markers (R19: 66), 76 of them in column `s` between x 350 and
450 um and y 500 and 700 um, which its routing check, DRC (14 results)
and LVS (25 shorts) show; it misses setup by 0.336 ns at the slow corner
(R19: 0.687 ns) and clock slew at the typical corner on 5 pins. The top
(run R21, built by the same `make signoff` on that tile's views) routes
without a marker or antenna miss and meets setup (+0.037 ns) and hold
(+0.044 ns) at sign-off, in every mode; it misses the slew limit of one
SRAM data pin (0.846 ns against 0.595 at slow) and of one register's
clock pin (169.67 ps against 150 at typical). Flat timing across the
levels reads 0.453 ns of register skew across the boundary at the slow
corner (u_drain.drain_req[0] to a tile's drain_req_q). The top's DRC had
not ended at this landing.
The databases, GDS and views below are these, and `signoff/pending` lists
every miss with its figure.

Run R21 ran `make signoff` in a clean clone with an empty build folder.
The tile, with the partial placement blockage over the band at column
`y`'s east edge (R20), repeated R20's trial: global route -0.444 ns
(R18: -0.660), first detailed pass 441 markers (R18: 644); its second
pass ended with 91, against R19's 66 without the blockage, the residue
now in column `s`. Synthesis to the routed tile took 3 hours 34 minutes
(the route on eleven threads, beside other runs). The top's step first
stopped on a missing make rule (fixed); the target was started again in
the same clone and took the tile as built. Trials of a repair stage for
the route's markers (cells near them spread, their nets laid again) made
the first pass's 441 markers no fewer than 408, and were not kept
(record `runs/r21_make_signoff.rst`).

Runs R15 to R21 changed the flow and the RTL for the causes that R14
showed (records `runs/r15_fitted_estimate.rst`,
`runs/r16_tile_density_top_gap.rst`, `runs/r17_table_bits.rst`,
`runs/r18_rtl_check_eco.rst`, `runs/r19_second_pass_boundary.rst`,
`runs/r20_clean_checkout_band.rst` and `runs/r21_make_signoff.rst`):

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
- `make signoff` (R21): the tile's sign-off run goes beside the top's
  flow, each step writes its exit status and the target fails if any
  step failed; the final stage's netlist has a make rule, without which
  the top's views could not be made in an empty build folder.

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
table is `runs/runs.rst`. The landed databases are run R21's: `make
signoff` in a clean clone of commit 0095701 with an empty build folder
built the tile from RTL to GDS and views (`THREADS=10 ROUTE_THREADS=11`);
the top's step stopped on a missing make rule, and the target, started
again in the same clone after commit 1a616d2 added the rule, took the
tile as built and built the top to GDS and views. The sign-off figures
come from that target's `signoff run` of each level (four jobs) and, for
the tile, from `signoff run --record` on the same database; the own
scripts' figures from `make own-checks` on the same databases. The
top's DRC, mutants and later checks had not ended at this landing.
CI (`bash .ci/run`) is run on a clean clone before each landing; its
last result is given at the end of the Status section.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, reference program | at most 24 cycles a vertex | 20.36 | bench, `test=workload` |
| Issue to dependent issue | at most 10 cycles | 6.00 | bench, `test=latency` |
| Line and branch coverage | 90% each | 100% and 100% at both levels | R21 sign-off runs of both levels |
| Mutants caught (top) | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | R19 sign-off run of the top |
| Mutants caught (tile) | 26 of 30, 14 of 20 | 30 of 30, 16 of 20 | R21 sign-off run of the tile |
| Tile setup slack, global route, slow corner | no worse than -0.1 ns before detailed routing | -0.444 ns (TNS -7.133, 31 endpoints), hold met, with the band's blockage; -0.660 ns (TNS -11.045) in R18 and R20, without it | R21, open |
| Top setup slack, global route, slow corner | no worse than -0.1 ns before detailed routing | -0.259 ns (TNS -1.057, 19 endpoints), hold met | R21, open |
| Global route overflow | none | 0 at both levels in every route taken on | R21 |
| Tile detailed route | no marker | 91 markers after a second pass to iteration 40 (441 after the first pass's iteration 14), 76 in column `s` between x 350 and 450 um and y 500 and 700 um, passed on by the ECO; 58 antenna nets (no antenna round after a route with markers); R19, without the band's blockage: 66 (644 after the first pass) | R21, open |
| Top detailed route | no marker | 0 markers; 167 and 16 antenna nets repaired in two rounds, none left; the ECO's route 0 markers, 2 antenna nets repaired | R21 |
| Tile slack, extracted at maximum RC | no negative slack | setup -0.347 ns (flow), -0.336 ns (sign-off, func slow, 27 endpoints, worst from the scalar operand to the base table registers); hold met (+0.011 ns at fast, flow) | R21, open |
| Top slack, extracted at maximum RC | no negative slack | setup +0.033 ns (flow), +0.037 ns (sign-off, func slow); hold +0.026 ns at fast (flow), +0.044 ns (sign-off, shift and capture fast) | R21 |
| Top and tile registers clocked together | within 300 ps | flat timing: largest skew across the levels 0.453 ns at slow (u_drain.drain_req[0] to u_tile0's drain_req_q), 0.238 ns at fast; R19 on R19's databases: 0.360 ns | R21, open |
| Static IR drop | tile 1.0%, top 2.0% (3.0% at the tile's cells under the top) | own estimate at 10% activity: tile's own 0.39% VDD, 0.56% VSS; top's own 0.83% VDD, 0.68% VSS; 1.22% VDD and 1.25% VSS at the tile's cells; sign-off's drop check passes at both levels (the tile's power taken from its Liberty only at the top) | own script and sign-off, estimates, R21 |
| DRC, LVS | clean | tile: 25 LVS shorts and 14 DRC results (M2.b 10, M2.a 4), all at the route markers in column `s`; top LVS: 12 of 13 items pass, the tile inside waits on the tile's own sign-off; top DRC not judged (R21's run had not ended; R16's GDS with R14's tile: no result outside the tiles in the wells, front-end and back-end decks) | R21, R16, open |
| Antennas | clean | tile: 58 nets; top: none | R21, open |
| Netlist against RTL | equal | passes at both levels | R21 |
| Tile size | about 18,000 cells (estimate) | 38,669 cells without buffers (49,048 with), 48,487 at global route | R21 |
| Top's own size | about 11,000 cells (estimate) | 16,389 cells at global route | R21 |
| Utilization, tile | 58% start | 57.2% placed, 63.4% at global route | R21 |
| Utilization, top | 52% start | 48.2% placed, 50.5% at global route | R21 |
| Channels between tiles | at most 30 um | 29.76 um | R16 |

The flow times the slow corner on the extraction scaled by 1.12 and the
fast one by 0.88, as sign-off times them at maximum and minimum RC; the
tile's flow figure (-0.690 ns) and sign-off's (-0.687 ns) agree within
4 ps (R19).

## Die outline

| Level | Width (um) | Height (um) | Utilization |
|---|---|---|---|
| `vsp_tile` | 820.32 | 1,391.04 | 57.2% placed, 63.4% at global route (R21); 57.1% and 63.2% in R18 |
| `vsp_top` | 3,370.56 | 2,114.62 | 48.2% placed, 50.5% at global route (R21), counted outside the tile row |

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
- The top's detailed route: no marker and no antenna miss (R16, R19's
  ECO, and R21 from a clean checkout).
- The top's timing at sign-off: setup and hold met in every mode and
  corner (R21).
- Sign-off checks passed in R21: at the tile lock, design, bench,
  coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
  placement, grid, power, drop (ir), corners, parasitics, electrical,
  sdc, constrained and exceptions; at the top lock, size, structure,
  equiv, placement, antenna, crossings, grid, design, parasitics,
  corners, power, routing, bench, constrained, exceptions, sdc, macros,
  gatesim, coverage and drop (ir), and its slack check found nothing
  under its pending row (since removed); the top's rtl, mutants and
  record checks had not run at this landing (R19: passed).
- Own scripts with bad inputs that each rejects: flat timing across the
  levels, supply drop at the tile's cells, scan shift through every chain,
  a four-state reset simulation in Icarus, and the floorplan and slice
  checks (`make own-checks`, `make own-cases`, `make xprop`,
  `make xprop-cases`). On R21's databases the drop, scan shift
  (every chain of both levels), floorplan and slice checks pass; flat
  timing fails (skew and the tile's setup).

Open (each sign-off miss stands in `signoff/pending` with its figure):
- The tile's detailed route ends with 91 markers after its second pass
  (iteration 40), 76 of them in column `s` between x 350 and 450 um and
  y 500 and 700 um, where the cells that the band's blockage turned away
  packed to 68 to 80% (R21); hence its routing, DRC (14 results), LVS (25
  shorts) and antenna (58 nets) misses, and the top's LVS and levels
  items, which wait on the tile. The ECO passes a routed database with
  markers on unrepaired.
- Tile setup at the slow corner: -0.336 ns (27 endpoints); tile clock
  slew at the typical corner: 160.59 ps against 150 on 5 pins (R21).
- Top: slew 0.846 ns against 0.595 at one SRAM data pin (driven by the
  buffer that carries its net across the SRAM row), and clock slew
  169.67 ps against 150 at one register on a level-4 clock net (R21).
- Flat timing: register skew across the levels 0.453 ns at slow
  (u_drain.drain_req[0] to u_tile0's drain_req_q); setup -0.347 ns at
  slow, the tile's own paths (R21).
- DRC: the top's DRC on R21's GDS (with the kit's extra rules) had not
  ended at this landing; on R16's GDS the top's maximal deck ran for
  more than four hours without finishing.
- `make signoff` from a clean checkout (R21) built both levels to GDS
  and views and ran `signoff run` on each, but had not ended at this
  landing: the top's DRC (and the checks after it) and the target's own
  scripts were still to run. `make own-checks` was run on the same
  databases beside it; `make own-cases` and the four-state simulation
  were not run on them.
- The tile is about twice the size the plan estimated. The locked planned
  size of the tile is 36,000 cells, twice the requirements' estimate of
  18,000, and the synthesized tile lies within the 1.5 times that the size
  check allows.

CI (`bash .ci/run`) passed on a clean clone of commit 01f6eb7 (444 seconds) with an empty HOME; later commits change only text.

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
