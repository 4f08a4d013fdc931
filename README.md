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

![Top GDS, run R26](runs/images/vsp_top_final.png)

![Tile GDS, run R25 (as R22)](runs/images/vsp_tile_final.png)

The design is **not signed off**. Both levels are built to GDS and hand-off
views from RTL at commit 421fe4b: the tile's layout in run R25 (record
`runs/r25_antenna_diodes.rst`), the top's in run R26 (record
`runs/r26_abstract_antennas.rst`). `signoff run` reads SIGNOFF PASS for the
tile and SIGNOFF OPEN for the top, whose only misses are two gate-level
runs that stand in `signoff/pending` as faults of the command's
gate-level model. Five rows stand in `signoff/pending` in all: flat timing
across the levels (own script), the starting utilization at both levels
(floorplan check), and those two gate-level runs. The antenna check on the
top's GDS, with the tiles and SRAMs inside, passes. No single `make
signoff` run has passed at every level with the own scripts.

## RTL freeze

The RTL is frozen at the content of commit 421fe4b. Its last changes
repaired two faults that new bench cases showed (run R24): `vin_ready` now
falls only after a taken beat that completes the last vertex or fills the
last input slot, and the registers that drive the store SRAMs' enables and
rows are reset by a copy of the core reset that asserts on a `clk` edge, so
a store write cut by a core reset keeps its row. A later RTL change needs
a reason from a report, a review finding or a failing test.

## Targets and results

The table below holds the targets against the measured results, with the
run that gave each figure. The runs are described in `runs/`, and their
table is `runs/runs.rst`. Figures marked R25 and R26 come from one build
folder that started empty in R25: the tile from `make tile THREADS=10
ROUTE_THREADS=10` at commit 21c3350, which repeated R22's figures. In R26
the tile's abstract was written again with antenna values (commit
423d133), and the top was built again from its floorplan stage by `make
top-gds top-views` on the content of commit ef460e4. Both levels were then
signed off with `make signoff-tile-run` and `make signoff-top-run`, each
with `--record`, and checked with the own scripts (`make own-antenna`,
`own-flat-sta`, `own-ir-drop`, `own-scan-shift`, `own-floorplan`,
`own-cases`, `xprop`, `xprop-cases`). The tile's database is R25's; its
GDS was streamed again from it in R26, and its sign-off figures below are
from R26's run on that GDS. CI (`bash .ci/run`) is run on a clean clone
before each landing; its last result is given at the end of the Status
section.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, reference program | at most 24 cycles a vertex | 20.36 | bench, `test=workload` |
| Issue to dependent issue | at most 10 cycles | 6.00 | bench, `test=latency` |
| Line and branch coverage | 90% each | 100% and 100% at both levels | R26 |
| Mutants caught (top) | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | R26 |
| Mutants caught (tile) | 26 of 30, 14 of 20 | 30 of 30, 16 of 20 | R26 |
| Tile setup slack, global route, slow corner | no worse than -0.1 ns before detailed routing | -0.312 ns (TNS -3.789, 22 endpoints), hold met | R25 (as R22), open |
| Top setup slack, global route, slow corner | no worse than -0.1 ns before detailed routing | +0.002 ns, no failing endpoint, hold met | R26 |
| Global route overflow | none | 0 at both levels | R25 (tile), R26 (top) |
| Tile detailed route | no marker | 0 markers after the first pass's iteration 7, one antenna round, none left; the ECO's route 0 markers | R25 (as R22) |
| Top detailed route | no marker | 0 markers after the first pass; two antenna rounds, none left; the ECO's route and the route of its near-limit diodes 0 markers; the hold round found nothing to repair | R26 |
| Tile slack, extracted at maximum RC | no negative slack | setup +0.256 ns (flow), +0.262 ns (sign-off, func slow); hold +0.016 ns at fast (flow), +0.015 ns (sign-off) | R25 (flow), R26 (sign-off) |
| Top slack, extracted at maximum RC | no negative slack | setup +0.063 ns (flow), +0.076 ns (sign-off, func slow); hold +0.021 ns at fast (flow), +0.028 ns (sign-off) | R26 |
| Top and tile registers clocked together | within 300 ps | flat timing of both levels: largest skew across the levels 0.385 ns at slow (`u_core_reset.u_sync.sync_out_reg` to u_tile2's `u_vec.n_valid_reg`), 0.191 ns at fast; sign-off's port skew of the top's registers 0.429 ns against its 0.5 | R26, open |
| Static IR drop | tile 1.0%, top 2.0% (3.0% at the tile's cells under the top) | sign-off: tile 0.058%, top 0.172%, over their pins; own estimate at 10% activity: tile 0.82% VDD, 0.70% VSS, top 0.83% VDD, 0.64% VSS, and 1.65% VDD, 1.34% VSS at the tile's cells | R26 (own figures are estimates) |
| DRC, LVS | clean | clean at both levels: the tile with the kit's main and extra rules, the top without the extra rules (over 10,000 cells), density not checked at either | R26 |
| Antennas | clean | sign-off's check on the databases: none at either level. Own check on the top's GDS, with the tiles and SRAMs inside and a diode counted only from the layer that joins it: no marker on any of the kit deck's 31 rules | R26 |
| Netlist against RTL | equal | passes at both levels | R26 |
| Registers per tile (`NUM_REGS`) | 12 planned, 8 to 16 accepted | 8 built | R25 |
| Tile size | about 18,000 cells (estimate) | 38,667 logic cells (49,048 with synthesis buffers), 48,208 placed at the end | R25 |
| Top's own size | about 11,000 cells (estimate) | 16,564 cells at global route, 2,380 of them antenna diodes | R26 |
| Utilization, tile | 58% start | 46.9% placed, 51.6% at global route | R25, open |
| Utilization, top | 52% start | 43.5% placed, 45.4% at global route, counted outside the tile row | R26, open |
| Channels between tiles | at most 30 um | 29.76 um | R16 |

The flow times the slow corner on the extraction scaled by 1.12 and the
fast one by 0.88, as sign-off times them at maximum and minimum RC.

## Die outline

The outline below is the one that R25's utilizations give. Both levels
passed sign-off's layout checks on it; the locked limits are not changed
here.

| Level | Width (um) | Height (um) | Utilization |
|---|---|---|---|
| `vsp_tile` | 820.32 | 1,693.44 | 46.9% placed, 51.6% at global route |
| `vsp_top` | 3,370.56 | 2,492.62 | 43.5% placed, 45.4% at global route, counted outside the tile row |

## Status

Closed:
- Specification, interface, review table, floorplan derivation and
  verification document (`doc/`).
- RTL of every unit at full size, frozen (commit 421fe4b).
- Reference model and self-checking testbench, all runs passing on the
  RTL, with 100% line and branch coverage at both levels.
- The tile, signed off: R26's `signoff run` reads SIGNOFF PASS (27 checks
  passed, among them slack in every mode and corner, routing, antenna,
  DRC, LVS, clocks, electrical, drop, equiv, rtl, gatesim, mutants and
  coverage). DRC ran the kit's main and extra rules; the density rules,
  an option of the command for a layout with metal fill, were not
  checked, since the flow inserts no metal fill.
- Both levels through the whole flow to GDS and hand-off views: synthesis,
  scan, power grid, placement with a buffer on every port, clock trees
  (the top's accounts for the tiles' insertion delay), global routes
  without overflow, detailed routes without a marker, antenna rounds,
  ECO on extraction scaled to sign-off's RC corners, fill, GDS, and the
  views (the tile's abstract, with antenna values on each signal pin, and
  a Liberty view for each corner, each written in a run of its own; the
  top's GDS, abstract with antenna values, Liberty, netlist, SPEF and
  SDC).
- Antennas on the top's GDS, with the tiles and SRAMs inside (own script,
  `make own-antenna`): no marker on R26's GDS, with a diode counted only
  from the layer that joins it. The tile's abstract now gives each
  input's gate, so `check_antennas` at the top sees a tile input whose
  diode joins only above the route's own metal, and after the top's ECO a
  diode goes beside each gate within 5% of the limit (26 in R26).
- Own scripts with bad inputs that each rejects: flat timing across the
  levels, supply drop at the tile's cells, scan shift through every
  chain, a four-state simulation in Icarus, the floorplan and slice
  checks, and the antenna ratios on the top's GDS (`make own-checks`,
  `make own-cases`, `make xprop`, `make xprop-cases`, and the antenna
  case in `make check`). On the final databases (R26's top, R25's tile)
  the drop
  (own estimate, 1.65% at the tile's cells against 3.0%), scan shift (all
  22 chains), the four-state simulation (with its test-mode phase), and
  the floorplan and slice checks and the antenna check pass, the
  floorplan check with the two utilization rows open; every bad input is
  rejected (four own cases and four four-state cases in that run; the
  floorplan check's six settings cases, three database cases and the
  antenna case in CI); flat timing fails on skew (open, below).

Open (each miss stands in `signoff/pending` with its figure):
- The top's sign-off reads SIGNOFF OPEN: 29 checks passed, among them slack in every mode and corner, clocks (port skew 0.429 ns, clock slew 94.9 ps), DRC, LVS, levels, drop, electrical, antenna, mutants and coverage, and gatesim open. The two open items
  are the gate-level runs of `core_reset`, in which the command's
  gate-level model holds the core reset low after `test_mode` rises with
  `rst_n` high, against the netlist's logic (rows starting with `tool:`).
  The own four-state run in Icarus stands in: it passes the same case on
  R26's final netlists, and its bad input for it is rejected.
- Flat timing across the levels (own script): register skew across the tile boundary 0.385 ns at slow against 0.300 in func mode (`u_core_reset.u_sync.sync_out_reg` to u_tile2's `u_vec.n_valid_reg`; 0.191 ns at fast). Setup (+0.098 ns at slow) and hold (+0.021 ns at fast) are met. The ECO balances each tile as one arrival, its view's mean insertion delay, while the tile's own registers spread round it.
- Starting utilization (floorplan check): the tile 46.9% placed against
  58%, made taller for Metal3 tracks after runs R19 to R21 kept 66 to 91
  route markers in column s at 57%; the top 43.5% placed against 52%, its
  spine made taller (257.04 um) after R22's detailed route stalled at 41
  markers there.
- No single `make signoff` run has passed end to end. In R25's the top's
  first sign-off run failed hold (-0.017 ns at an SRAM's data pin, after
  the ECO's route) and the target was stopped. R26 rebuilt and checked
  the top by the separate targets named above.
- The installed `check_antennas` counts a macro pin's gate from the
  abstract but not the pin's own metal (`ANTENNAPARTIALMETALAREA`); the
  near-limit round after the ECO adds it, over the pin's smallest gate.
- The GDS stream (`tile-gds`, `top-gds`) is remade by date, not by the
  content of its inputs, and KLayout writes the date into the GDS. In a
  new checkout the scripts are newer than an old GDS, so the tile's GDS
  was streamed again in R26 from R25's database, and the tile's sign-off,
  which the top's LVS and levels checks need on the same GDS, was run
  again.
- The tile is about twice the size the plan estimated. The locked planned
  size of the tile is 36,000 cells, twice the requirements' estimate of
  18,000, and the synthesized tile lies within the 1.5 times that the size
  check allows. The tile is also taller than the plan's 650 um, and the
  die taller than its 1,330 um (floorplan document, section 2.1).

CI (`bash .ci/run`) passed on a clean clone of commit 676ff75 with an empty
HOME, in 13 minutes; later commits change only text.

## Use

The test command, which CI runs, is:

    make ci

It runs the functional sign-off groups (lock, design, bench, mutants,
coverage) of both levels, the floorplan checks of the settings and their
bad inputs, the antenna check's bad input, the tile through global placement with the floorplan and slice
checks and the database's bad inputs, and early sign-off runs of both
levels.

Each stage saves a database under `build/<level>/` and is rebuilt when the
content of its inputs changes. The stages are `tile-synth` to `tile-gds` and
`top-synth` to `top-gds` (`-floorplan`, `-scan`, `-pdn`, `-gpl`, `-place`,
`-cts`, `-grt`, `-route`, `-eco`, `-final`, `-gds`; the top's `-eco`
ends with diodes at the gates near the antenna limit and a hold round),
with `tile-views` and
`top-views` for the hand-off views. `make signoff` builds both levels to
GDS with their views, runs `signoff run` on the tile beside the top's flow
and then on the top, and then the own scripts (the antenna check on the
top's GDS, `make own-antenna`, takes about an hour with four threads); `SIGNOFF_TILE_ARGS` and
`SIGNOFF_TOP_ARGS` pass extra arguments (such as `--record`). `THREADS`
sets the thread count (4 by default) and `ROUTE_THREADS` that of detailed
routing (8). `ROUTE_RESUME=1` lets the detailed-route stage take its first
pass from the database that an earlier run of it kept
(`9_route_first.odb`).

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
| `signoff/` | Sign-off configurations, locked limits and the open items |
| `designs/` | Design descriptions for sign-off |
| `doc/` | Specification, interface, review, floorplan, verification |
| `runs/` | Run table, run records and layout pictures |
| `tests/cases/` | Bad inputs that the own checks must reject |
