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

![Placed top, run R5](runs/images/vsp_top_place.png)

The design is **not signed off**. Both levels are synthesized and placed at
full size on their own floorplans (the trial netlist). Clock trees, routing,
GDS and a whole sign-off run are the next work.

## Targets and results

The table below holds the targets against the measured results, with the
run that gave each figure. Runs R1 to R5 are described in `runs/`. R3 and R5
were made with the flow of commit 709da34. A CI run (`bash .ci/run`) on a
clean clone of commit 099d6c8 rebuilt the tile's placement with the same
figures (WNS -0.075 ns, TNS -0.118 ns, 42,608 cells, 61.5%) and gave the
bench and mutant figures below, in 8 minutes 40 seconds.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, reference program | at most 24 cycles a vertex | 20.36 | bench, `test=workload` |
| Issue to dependent issue | at most 10 cycles | 6.00 | bench, `test=latency` |
| Tile placed setup slack, slow corner | no worse than -0.375 ns | -0.075 ns (TNS -0.118) | R3 |
| Top placed setup slack, slow corner | no worse than -0.375 ns | -0.027 ns (TNS -0.027) | R5 |
| Tile size | about 18,000 cells (estimate) | 36,880 cells without buffers, 47,804 with | R3 |
| Top's own size | about 11,000 cells (estimate) | 7,637 cells without buffers | R5 |
| Starting utilization, tile | 58% | 57.8% (61.5% after placement) | R3 |
| Starting utilization, top | 52% | 47.8% (49.4% after placement) | R5 |
| Channels between tiles | at most 30 um | 29.76 um | R5 |
| Registers in their bit-slice columns | none outside | none outside, placed tile | R3 |
| Global route of the first placement | no overflow | 5,374 overflowing gcells | R5, open |
| Mutants caught (top) | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | CI |
| Mutants caught (tile) | 26 of 30, 14 of 20 | 30 of 30, 16 of 20 | CI |
| Setup and hold in every mode, both corners, extracted | no negative slack | not yet measured | open |
| Static IR drop | tile 1.0%, top 2.0% | not yet measured | open |
| DRC, LVS, antennas | clean | not yet measured | open |

The figures of both placements rest on the tile's views written from its
placed database, before a clock tree, and on the SRAMs' own Liberty models.

## Status

Closed:
- Specification, interface, review table, floorplan derivation and
  verification document (`doc/`).
- RTL of every unit, at full size, with `NUM_REGS` = 8 set from the first
  synthesis (run R1).
- Reference model and self-checking testbench, 12 runs, all passing.
- Synthesis, scan replacement and stitching, power grid and placement of
  both levels, with the placed timing target met.

Open:
- Global-route overflow of the top over the instruction and constant rows
  (run R5, with its congestion map in `runs/images/`).
- Routing of the tile: its clock tree meets timing at both corners (run R6),
  but global route loses 1.8 ns of setup (run R7), so detailed routing,
  fill, GDS and the routed views have not been run. The top's clock tree
  and routing have not been started.
- A whole `signoff run` of each level, coverage in CI, gate-level
  simulation, the scan shift simulation, flat timing, the four-state
  simulation and the IR-drop check.
- The tile is about twice the size the plan estimated. The locked planned
  size of the tile is 36,000 cells, twice the requirements' estimate of
  18,000, and the synthesized tile lies within the 1.5 times that the size
  check allows.

## Use

The test command, which CI runs, is:

    make ci

It runs the functional sign-off groups (lock, design, bench, mutants) of
both levels, the tile through global placement with the floorplan and slice
checks, and early sign-off runs of both levels. Other targets are
`make tile-place`, `make tile-views` and `make top-place`. Each stage saves a
database under `build/<level>/` and is rebuilt when the content of its inputs
changes. `THREADS` sets the thread count (4 by default).

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF
PASS signs a level off), Yosys with `read_slang`, OpenROAD, Verilator, KLayout,
GNU make and Python 3, with the IHP SG13G2 PDK under `$PDK_ROOT`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Reference model and testbench |
| `constraints/` | SDC of each level, modes `func`, `shift` and `capture` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and settings per level |
| `scripts/` | Table generator, floorplan and slice checks |
| `signoff/` | Sign-off configurations and locked limits |
| `designs/` | Design descriptions for sign-off |
| `doc/` | Specification, interface, review, floorplan, verification |
| `runs/` | Run table, run records and layout pictures |
| `tests/cases/` | Bad inputs that the floorplan and slice checks must reject |
