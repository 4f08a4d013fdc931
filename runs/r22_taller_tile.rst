================================================
R22: a taller tile, and a top moved north with it
================================================

R22 makes the tile 80 rows taller (1,693.44 um, 448 rows) to give the
nets that cross its columns more horizontal tracks, moves every row of
the top above the tiles north by the same 302.40 um, and lets the tile's
ECO buffer as well as size. No RTL changed.

1. Cause
========

Run R21's routed tile kept 91 markers, 51 of them inside one 10 by 15 um
window in column ``s`` (x 404 to 411 um, y 550 to 563 um) among about 15
nets. The cells there were no denser than elsewhere (the square held
fewer signal pins than twenty others), but the wires crossing it were.
Metal3 is the tile's only horizontal routing layer. Counted on R21's
final DEF (an own script, not committed), the distinct nets on Metal3
that cross the vertical line x = 406 um in each 25 um of height, against
about 59 tracks:

::

   y (um)      0-200   200-500   500-850   850-1000   1000-1350
   nets        13-26   33-53     44-53     13-33      42-58

653 nets crossed column ``s`` on Metal3 between y 500 and 850 um; two
thirds of them spanned more than 50 um and a third more than 250 um (the
swizzled operand buses, the register file's rows and the scalar
result), and 303 were buffered nets. Over the whole tile Metal3 carried
1,350 mm of wire against 2,696 mm of tracks (50%), Metal2 29% and
Metal4 41%. The vertical layers had room; the one horizontal layer was
at 85 to 98% of its tracks in the bands where the markers lay, and the
blockages of R20 and R21 could only move cells, not the nets that pass
over them.

2. Change
=========

The tile's outline is 80 rows taller, 820.32 by 1,693.44 um; the band
and the columns grow in proportion (band from y = 1,247.40 um, 117 rows),
the density target follows the placed utilization down to 0.51, and the
band's partial blockage is dropped. The top's rows, macros, gaps,
blockages, register regions, side pins and spine move north by
302.40 um (four pitches of its grid), so the die is 3,370.56 by
2,417.02 um. The floorplan check passes at both levels, and its bad
input for the top (narrow gap, overlapping macros) was moved with the
rows and is still rejected for both faults.

3. The tile
===========

The tile was built from R21's synthesis (unchanged inputs) with
``make tile THREADS=10 ROUTE_THREADS=10`` (commit 908ca29). Floorplan to
global route took 7 minutes. The global route read -0.312 ns (TNS
-3.789, 22 endpoints) at the slow corner, hold met, no overflow, against
R21's -0.444 ns. Its congestion report:

::

   Layer    Usage R21   Usage R22
   Metal2   78.84%      67.61%
   Metal3   49.68%      39.95%
   Metal4   44.20%      27.36%

The detailed route's first pass ended without a marker after iteration
7, in 20 minutes on ten threads (R21: 441 markers after iteration 14 and
91 after a second pass to iteration 40, 3 hours 25 minutes):

::

   iteration   0      1     2     3    4    5   6  7
   R22         18137  6720  6011  489  108  65  9  0
   R21         27152  13817 12736 5154 3908 2955 2403 1978

One antenna round (37 nets) and its reroute (1,023, 140, 118, 13, 0
markers) left no antenna miss. Placed utilization is 46.9%, 51.6% at the
global route.

The ECO (sizing and pin swaps only, 0.05 ns margin, as before) found one
endpoint at -0.075 ns on the extracted database, a clock gate's enable in
the register file (``load_valid_q_reg`` to
``u_regfile.gen_register[7].gen_component[0].u_gate.u_cell/GATE``, through
a ``nand2_1`` into 0.155 pF and an ``o21ai_1`` into 0.074 pF). It swapped
the pins of one gate, which met its margin on the placement estimate of
the nets it touched, and the routed result read -0.178 ns (sign-off:
-0.17975 ns, 1 of 13,738 endpoints). A trial of the ECO with buffering
allowed and a 0.25 ns margin (four threads, not committed as a run)
inserted two buffers, resized three cells and swapped one pin; its route
kept no marker, and the final report read +0.256 ns setup and +0.016 ns
hold at fast. The tile's settings now take that (commit 5f76d76), and the
tile was built again from its global route with them: the global route
and the detailed route repeated the figures above exactly.

The rebuilt ECO found the same endpoint at -0.075 ns, inserted two
buffers, resized three cells, swapped one pin and added 19 hold buffers;
its route of 61 nets ended with no marker and no antenna miss. The final
report (flow, extracted, slow corner at maximum RC): setup +0.256 ns,
hold +0.016 ns at fast, no failing endpoint; 48,206 cells and 712,714 um2
without fill (R21: 48,487 and 717,466 um2). The clock tree holds 4,538
registers with arrivals from 2.669 to 3.145 ns at slow. The rebuild took
44 minutes from its global route to the views (04:59 to 05:40): detailed
route 27 minutes, ECO 6, finishing, GDS and views 4. The routed tile's picture is
``runs/images/vsp_tile_final.png`` and its placement's
``runs/images/vsp_tile_place.png``.

4. Sign-off of the tile
=======================

``signoff run --record`` of the tile (four jobs, 05:41 to 06:19, beside
the top's flow) read, with every tile row taken out of
``signoff/pending``:

::

   PASS  slack        setup +0.26201 ns (u_operand.operand_x[17]_reg to
                      u_scalar.m2_base[6]_reg), hold met
   PASS  routing, antenna, lvs, drc (862 rules, no marker; density not
         checked), clocks, electrical, ir (0.058% VSS, 0.042% VDD over
         the pins)
   PASS  mutants      30 of 30, 16 of 20 (survivors 91, 96, 97 and 101)
   PASS  coverage     lines 607 of 607, branches 243 of 243
   PASS  lock, size, structure, placement, design, grid, equiv,
         crossings, parasitics, bench, corners, exceptions, constrained,
         sdc, power, rtl, gatesim
   SIGNOFF PASS vsp_tile: 27 passed

The first sign-off of R22's tile (before the ECO's change) had read the
same but for setup (-0.17975 ns at the clock gate's enable) and for the
pending rows of R21's misses, which no longer matched a miss.

5. The top
==========

The top's settings moved every row above the tiles north by 302.40 um.
Its flow was started three times on R22's tiles:

- Beside the tile's detailed route, on views of the tile's global route
  (five threads, a build folder of its own): global route -0.286 ns,
  then stopped at its detailed route (98 markers after iteration 11)
  once the tile's final views existed. It shared the machine with the
  later runs for part of its route, unnoticed, since its router was not
  stopped with its make.
- On the final views of the tile's first ECO (-0.178 ns inside the
  tile): global route -0.623 ns, stopped when the tile changed.
- On the signed-off tile's views (commit 69c7f5b): clock tree +0.003 ns
  on the placement estimate, global route -0.509 ns (TNS -40.326, 191
  endpoints) on the read path of ``u_drain.u_buffer_low``. That SRAM's
  clock buffer hung on a leaf net 316 um away, one buffer after the
  registers, so the SRAM was clocked 1.4 ns after the registers that
  capture its data, whose clock-to-output is 5.7 ns at slow.

SRAM clock buffers now hang on the nearest net one level above the
registers' leaves that has a load to spare (commit 482dc46), so that
they stand level with the leaf buffers. From the clock tree on, the top
was built again: clock tree +0.003 ns, global route -0.216 ns (TNS
-5.430, 55 endpoints, the worst on ``u_vertex_in.u_buffer_low``'s read
path, whose clock buffer sits 683 um from its net's driver), hold met,
no overflow; 16,040 cells, 50.3% utilization outside the tile row (48.0%
placed). The nets one level up lie farther from the SRAMs than the
leaves did (157 to 716 um, against 50 to 316 um), which the clock slew
check has still to judge.

Its detailed route (ten threads, from 06:07) read:

::

   iteration   0      1     2     3     4    5    6    7    8    9    10
   R22         20214  7087  6849  1442  693  563  513  492  404  332  225
   R21         20493  7008  6800  647   259  250  211  210  149  118  99

   iteration   11     12    13    14    15
   R22         147    64    43    41    41
   R21         21     6     6     0

with each iteration from the eighth taking eight to fifteen minutes. After
the tenth, 178 of its 225 markers lay in the spine at x 1,750 to
1,800 um and y 1,750 to 1,850 um (158 shorts and 67 spacing markers in
all, 142 on Metal2), under the east edge of row 1's centre gap beside
the constant store's west macro, on the drain's reply data and the load
buses, where runs R9 and R11 had stalled on Metal2 as well; 46 lay at
the east edge by the ``vout_`` pins (x 3,350 um, y 2,050 to 2,100 um).
The route held 41 markers for two iterations of about 15 minutes each
and was stopped after iteration 15 (07:46), since it would not reach its
last iteration (30) in this session; nothing of it was kept. Its ECO
(with the SRAM pin buffers and the lower clock-slew threshold), GDS,
views and sign-off were not run.

The spine's square repeats the stall of runs R9 and R11 below the same
gap edge. The global route's region adjustment there (Metal2 at 40% of
its capacity, x 1,560 to 1,810 um) moved with the rows; what else
differs from R21 there, where the route ended at iteration 14, was not
traced: the repair buffers of the new global route and the SRAM clock
nets one level up, the longest of which crosses the spine, are the
first things to look at. In the box from x 1,700 to 1,800 um over the
spine's height, R22's global-route database held 561 cells with 1,639
signal pins, against 478 cells and 1,289 pins in R21's (28% cell
density in both; an own OpenROAD query, not committed).

A trial after the landing took the same placement through the clock
tree again with the SRAM clock buffers on leaf nets, as before commit
482dc46 (a clone with that one script reverted, ten threads, not
committed). Its global route repeated the first start's -0.509 ns
exactly, and its detailed route read:

::

   iteration   0      1     2     3     4    5    6    7    8    9    10
   leaves      20548  6899  6843  1123  530  355  290  290  225  184  76
   one level   20214  7087  6849  1442  693  563  513  492  404  332  225
   up (R22)

Its 76 markers after iteration 10 lay in the same spine square (all 76
between x 1,700 and 1,800 um, y 1,750 and 1,850 um). The SRAM clock nets
one level up thus add to the stall but do not cause it alone; the trial
was stopped at 08:45. The next top run needs both: its SRAMs clocked
with the registers and no long clock net across the spine, and relief
for the square under row 1's centre gap. The top's first pass also has no second pass
of its own, as the tile has.

6. Own scripts
==============

The floorplan check passes on R22's settings at both levels and rejects
both of its bad inputs (``make check``). On the tile's final database,
run alone (the commands of ``make own-floorplan`` and ``make
own-ir-drop`` for the tile):

::

   vsp_tile: floorplan rules hold
   flip-flops checked: 4538, outside their region: 0, in no region: 0
   VDD  own drop   9.87 mV   0.82 %   (limit 1.0 %, 10% input activity)
   VSS  own drop   8.39 mV   0.70 %

The tile's own drop rose from R21's 0.39% and 0.56%, since its straps
are 302 um longer; it is an estimate at 10% activity, against
sign-off's 0.058% on the tile's own figure of power. The own scripts that read both
levels' final databases (flat timing, the drop at the tile's cells, scan
shift, the four-state simulation) were not run on R22, since the top
had no final database.

7. Not run or not checked
=========================

- The top's ECO, finishing stage, GDS, views and ``signoff run`` on
  R22's outline; the new ECO steps (a buffer beside an SRAM input far
  from its driver, clock buffers from 0.21 ns at slow) have not run.
- ``make signoff`` from a clean checkout: R22 used the stage targets in
  a working build folder, and the tile started from R21's synthesis.
- The own scripts on R22's databases, as above.
- DRC density rules (an option of the command, for a layout with metal
  fill); the flow inserts no metal fill.
