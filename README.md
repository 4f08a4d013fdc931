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

![Top GDS, run R23](runs/images/vsp_top_final.png)

![Tile GDS, run R22](runs/images/vsp_tile_final.png)

Both levels are **signed off**: `signoff run` reads SIGNOFF PASS for the
tile (run R22) and for the top (run R23). Run R22 made the tile 80 rows
taller (820.32 by 1,693.44 um): setup +0.262 ns and hold +0.015 ns, DRC,
LVS, antennas, clock slew, drop, mutants and coverage all passing. The
top's detailed route on that tile stalled in the spine, the channel
between the tiles and the SRAM rows, where Metal3 was nearly full. Run
R23 made the spine 75.60 um taller (257.04 um; die 3,370.56 by
2,492.62 um): the top's detailed route then ended without a marker after
iteration 5 of its first pass and three antenna rounds. Its ECO now also
delays the top's registers clocked well before their mean (the vertex
input's beat registers, 0.577 ns early against sign-off's 0.5), and the
top's sign-off reads setup +0.054 ns, hold +0.021 ns, port skew
0.299 ns, DRC and LVS clean. Flat timing across the levels (an own
script, not part of sign-off) still reads -0.100 ns of setup on one hub
to tile path and 0.408 ns of register skew across the tile boundary
against the 0.300 ns that the requirements allow; both are open.

Run R23 took the top from R22's synthesis (its inputs unchanged) on the
signed-off tile's views with `make top-gds top-views THREADS=10
ROUTE_THREADS=10` in a working build folder at commit 21a56aa, 39
minutes from floorplan to views; the ECO, finishing and views were then
made again at commit 218db89 (record `runs/r23_taller_spine.rst`).

Runs R15 to R23 changed the flow and the RTL for the causes that R14
showed (records `runs/r15_fitted_estimate.rst`,
`runs/r16_tile_density_top_gap.rst`, `runs/r17_table_bits.rst`,
`runs/r18_rtl_check_eco.rst`, `runs/r19_second_pass_boundary.rst`,
`runs/r20_clean_checkout_band.rst`, `runs/r21_make_signoff.rst`,
`runs/r22_taller_tile.rst` and `runs/r23_taller_spine.rst`):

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
- Tile outline (R22): 448 rows in place of 368, the band and the columns
  grown in proportion, the density target 0.51, the band's blockage of
  R20 dropped; every row of the top above the tiles 302.40 um further
  north.
- Tile ECO (R22): setup is repaired to a 0.25 ns margin with buffers as
  well as sizing, since nets that a repair touches read short on their
  placement estimate until they are routed again.
- Top (R22): each SRAM's clock buffer hangs one level above the
  registers' leaves; an SRAM input far from its driver gets a buffer of
  its own in the ECO; the ECO gives a register its own clock buffer from
  0.21 ns of clock slew at slow; the top's DRC leaves out the kit's extra
  rules, as a release run does above 10,000 cells.
- Top floorplan (R23): the spine 75.60 um taller, every row above it
  moved north by one TopMetal2 strap pitch; the spine's Metal2 region
  adjustment kept to whole spine gcells, since the router wrapped the
  blocked edges that it reached round to 65,535 tracks (GRT-0114).
- Top ECO (R23): registers clocked more than 0.35 ns before the mean of
  the top's registers at slow get delay buffers at the highest tree node
  that holds only early ones, and setup is repaired to a 0.15 ns margin.
- Four-state simulation (R23): the ECO's clock delay buffers are joined
  with the tree, as the tree's own buffers are.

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
table is `runs/runs.rst`. The tile's figures come from run R22, at
commit 69c7f5b (`make tile THREADS=10 ROUTE_THREADS=10` in a working
build folder, from R21's synthesis, whose inputs were unchanged) and
from `signoff run --record` of its final database (four jobs). The
top's figures come from run R23: its flow at commit 21a56aa (`make
top-gds top-views THREADS=10 ROUTE_THREADS=10` in a working build
folder, from R22's synthesis on the tile's final views) up to the
detailed route, its ECO, finishing and views at commit 218db89, and
`signoff run --record` (six jobs) and `make own-checks` on that final
database; figures marked R22 are the top's before its spine grew.
CI (`bash .ci/run`) is run on a clean clone before each landing; its
last result is given at the end of the Status section.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, reference program | at most 24 cycles a vertex | 20.36 | bench, `test=workload` |
| Issue to dependent issue | at most 10 cycles | 6.00 | bench, `test=latency` |
| Line and branch coverage | 90% each | 100% and 100% at both levels | R22 sign-off run of the tile, R23 of the top |
| Mutants caught (top) | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | R23 sign-off run of the top |
| Mutants caught (tile) | 26 of 30, 14 of 20 | 30 of 30, 16 of 20 | R22 sign-off run of the tile |
| Tile setup slack, global route, slow corner | no worse than -0.1 ns before detailed routing | -0.312 ns (TNS -3.789, 22 endpoints), hold met; R21 -0.444 ns | R22, open |
| Top setup slack, global route, slow corner | no worse than -0.1 ns before detailed routing | -0.400 ns (TNS -2.559, 17 endpoints, all but one on `scan_en`, whose budget follows the tree; worst functional path -0.004 ns), hold met; R22 -0.216 ns | R23, open |
| Global route overflow | none | 0 at both levels in every route taken on | R22 tile, R23 top |
| Tile detailed route | no marker | 0 markers after the first pass's iteration 7; one antenna round (37 nets), none left; the ECO's route 0 markers | R22 |
| Top detailed route | no marker | 0 markers after iteration 5 of the first pass; three antenna rounds (176, 13 and 1 nets), none left; the ECO's route 0 markers (R22, spine 181.44 um: 41 markers after iteration 15, stopped) | R23 |
| Tile slack, extracted at maximum RC | no negative slack | setup +0.256 ns (flow), +0.262 ns (sign-off, func slow); hold +0.016 ns at fast (flow), +0.015 ns (sign-off) | R22 |
| Top slack, extracted at maximum RC | no negative slack | setup +0.057 ns (flow), +0.054 ns (sign-off, func slow); hold +0.032 ns at fast (flow), +0.021 ns (sign-off) | R23 |
| Top and tile registers clocked together | within 300 ps | flat timing of R23's top with R22's tile: largest skew across the levels 0.408 ns at slow (u_tile3's u_sequencer.idle to u_feeder.idle_seen[3]), 0.206 ns at fast; sign-off's port skew of the top's registers 0.299 ns against its 0.5 | R23, open |
| Static IR drop | tile 1.0%, top 2.0% (3.0% at the tile's cells under the top) | sign-off: tile 0.058% VSS, 0.042% VDD (R22), top 0.172% (R23), over their pins; own estimate at 10% activity: tile 0.82% VDD, 0.70% VSS, top 0.83% VDD, 0.79% VSS, and 1.65% VDD, 1.34% VSS at the tile's cells | sign-off R22 tile and R23 top, own script R23 (estimates) |
| DRC, LVS | clean | clean at both levels: the tile with the kit's main and extra rules (862 rules), the top without the extra rules (over 10,000 cells), density not checked at either | R22 tile, R23 top |
| Antennas | clean | none at both levels (the tile's inputs not checked at the top, for want of antenna values in its abstract; diodes stand beside them) | R22 tile, R23 top |
| Netlist against RTL | equal | passes at both levels | R22 tile, R23 top |
| Registers per tile (`NUM_REGS`) | 12 planned, 8 to 16 accepted | 8 built | R22 tile, R23 top |
| Tile size | about 18,000 cells (estimate) | 38,669 cells without buffers (49,048 with), 48,143 at global route, 48,206 at the end | R22 |
| Top's own size | about 11,000 cells (estimate) | 15,942 cells at global route | R23 |
| Utilization, tile | 58% start | 46.9% placed, 51.6% at global route | R22 |
| Utilization, top | 52% start | 43.6% placed, 45.5% at global route, counted outside the tile row | R23 |
| Channels between tiles | at most 30 um | 29.76 um | R16 |

The flow times the slow corner on the extraction scaled by 1.12 and the
fast one by 0.88, as sign-off times them at maximum and minimum RC; the
tile's flow figure (-0.690 ns) and sign-off's (-0.687 ns) agree within
4 ps (R19).

## Die outline

The outline below is the one that R22's (tile) and R23's (top)
utilizations give. Both levels are signed off on it, so it can join the
limits; the locked limits themselves are not changed here.

| Level | Width (um) | Height (um) | Utilization |
|---|---|---|---|
| `vsp_tile` | 820.32 | 1,693.44 | 46.9% placed, 51.6% at global route (R22); R21's 1,391.04 um outline: 57.2% and 63.4% |
| `vsp_top` | 3,370.56 | 2,492.62 | 43.6% placed, 45.5% at global route (R23), counted outside the tile row; R22's 2,417.02 um outline: 48.0% and 50.3% |

## Status

Closed:
- Specification, interface, review table, floorplan derivation and
  verification document (`doc/`).
- RTL of every unit at full size, frozen (commit 9ead1df).
- Reference model and self-checking testbench, all runs passing, with
  100% line and branch coverage at both levels.
- The tile, signed off: R22's `signoff run` reads SIGNOFF PASS (27
  checks passed, among them slack in every mode and corner, routing,
  antenna, DRC, LVS, clocks, electrical, drop, equiv, rtl, gatesim,
  mutants and coverage). DRC ran the kit's main and extra rules; the
  density rules, an option of the command for a layout with metal fill,
  were not checked, since the flow inserts no metal fill.
- The top, signed off on that tile: R23's `signoff run` reads SIGNOFF
  PASS (30 checks passed, among them slack in every mode and corner,
  clocks with port skew 0.299 ns, DRC, LVS, levels, drop, electrical,
  antenna, mutants and coverage). DRC left out the kit's extra rules, as
  the command does above 10,000 cells unless asked, and density was not
  checked; the tile and the SRAMs are black boxes in it, the tile signed
  off by its own run on the same GDS.
- Both levels through the whole flow to GDS and hand-off views: synthesis,
  scan, power grid, placement with a buffer on every port, clock trees
  (the top's accounts for the tiles' insertion delay), global routes
  without overflow, detailed routes without a marker, antenna rounds,
  ECO on extraction scaled to sign-off's RC corners, fill, GDS, and the
  views (the tile's abstract and a Liberty view for each corner, each
  written in a run of its own; the top's GDS, abstract, Liberty,
  netlist, SPEF and SDC), R22's tile and R23's top.
- Own scripts with bad inputs that each rejects: flat timing across the
  levels, supply drop at the tile's cells, scan shift through every chain,
  a four-state reset simulation in Icarus, and the floorplan and slice
  checks (`make own-checks`, `make own-cases`, `make xprop`,
  `make xprop-cases`). On R23's top with R22's tile the drop (own
  estimate, 1.65% at the tile's cells against 3.0%), scan shift (all 22
  chains), four-state simulation, floorplan and slice checks pass, every
  bad input is rejected, and flat timing fails (open, below).

Open (each miss stands in `signoff/pending` with its figure):
- Flat timing across the levels (own script) on R23's top and R22's
  tile: register skew across the tile boundary 0.408 ns at slow against
  0.300 (u_tile3's u_sequencer.idle to u_feeder.idle_seen[3]; 0.206 ns at
  fast), and setup -0.100 ns at slow on one path from the hub's
  select_preload[3] through seven drive-1 buffers into u_tile3's
  load_data_q[10], which sign-off on the tile's views reads met. The ECO
  balances each tile as one arrival, its view's mean insertion delay,
  while the tile's own registers spread round it.
- `make signoff` from a clean checkout was last run in R21; R22 and R23
  were built with the stage targets in a working build folder, and R23's
  ECO, finishing and views in a second one, copied back.
- The tile is about twice the size the plan estimated. The locked planned
  size of the tile is 36,000 cells, twice the requirements' estimate of
  18,000, and the synthesized tile lies within the 1.5 times that the size
  check allows. The tile is also taller than the plan's 650 um, and the
  die taller than its 1,330 um (floorplan document, section 2.1).

CI (`bash .ci/run`) passed on a clean clone of commit 4297012 with an empty HOME, in under eight minutes; later commits change only text.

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
