==========================================
R14: taller tile, and the top moved north
==========================================

Runs R8 and R12 stalled in the tile's detailed route with 341 and 903
markers, in the datapath columns, where small gates crowd Metal2 and the one
horizontal layer above them (Metal3). The first outline filled 67.2% of its
core at the global route. R14 makes the tile 40 rows (151.20 um) taller,
lowers the placement density target from 0.68 to 0.62 and drops the padding
of R10 and R12, and moves every row of the top above the tiles north by the
same amount (commit 1018e82). It also brings in, at both levels, a buffer
on every port but the clocks, and the ECO, finishing and view stages read
an extraction scaled by corner (1.12 slow, 0.88 fast), as sign-off times
the slow corner at maximum RC and the fast one at minimum RC.

1. Tile
=======

The tile was built from synthesis (``make tile-grt THREADS=8``). Placement
started at 55.5% and the global route ended at 60.6% of the core (45,606
cells), against 67.2% in R12.

A first global route (R14a) with the layer adjustments lowered to 0.5 on
Metal2 and 0.15 on Metal3 ran congested in the incremental routes after
each repair round. Each round reached +0.05 ns and the reroute took it back
to -0.80 ns, and after the antenna diodes to -1.409 ns (387 endpoints). The
worst path's first register drove 344 fF through a detour. With R12's
adjustments (0.40 on Metal2, 0.05 on Metal3, 0.15 on Metal4) the stage gave
the lines below.

::

   grt_route, global-route parasitics
   slow     setup      -1.125   -158.389
   grt, global-route parasitics
   slow     setup      -0.110     -0.654
   grt_antennas, global-route parasitics
   slow     setup      -0.126     -0.744
   slow     hold        0.181      0.000
   fast     hold        0.051      0.000
   failing endpoints: setup 13, hold 0
   limit violations: slew 0, capacitance 0, fanout 14

The fanout misses are nets that an antenna diode takes past eight loads.
The global route used 69.4% of Metal2's tracks, 48.1% of Metal3's and
35.9% of Metal4's, against 69.9%, 53.5% and 36.7% in R12.

The detailed route (``make tile-route ROUTE_THREADS=10``) read the counts
below after each iteration, against R8 and R12.

=========  ========  ========  ========
Iteration  R8        R12       R14
=========  ========  ========  ========
0          36,395    38,334    35,457
1          23,808    25,724    21,738
2          --        25,127    21,083
3          6,856     9,629     6,375
4          --        6,792     4,371
5          about     5,246     3,589
           2,600
6          --        4,674     2,898
7          --        4,121     2,663
8          --        3,953     2,475
10         869       2,771     --
=========  ========  ========  ========

The first R14 route (10 threads, up to 30 iterations) fell by 7% an
iteration after the seventh, at 15 minutes each, so it was stopped after
the ninth iteration (2,475 markers) and no database was written. R8's
counts after iterations 2, 4 and 6 to 8 were not recorded. Counted in
50 um squares of the global-routed database, the taller outline lowered
the busiest datapath square from 671 cell pins to 617, but the port
buffers made a new busiest square beside the fetch pins at the north edge
(685 pins, 88% full, x 150 to 200 um, y 1,300 to 1,350 um). The padded
cells of R12 had the same effect as the taller outline on the busiest
squares, without the lower utilization.

The stage now ends after eight iterations and leaves its database, with
the markers reported, so that the ECO, the finishing stage and the GDS
can be made and every sign-off check that reads them can run
(``make tile-route ROUTE_THREADS=13``, commit 79064fc, a second run from
the same global route). It repeated the first run's counts exactly and
ended with 2,475 markers (1,966 shorts, 508 spacing, 1 cut spacing; 1,566
on Metal2, 680 on Metal3 and 228 on Metal4), 1 hour 50 minutes after it
started. Counted in 50 um squares, 918 of them lie in x 450 to 500 um,
y 300 to 400 um, on the boundary of columns ``s`` and ``z`` (x 488.16 um),
the square that held most of R8's and R12's markers too; 503 lie in
x 750 to 800 um, y 1,300 to 1,400 um, beside the hub's pins and their new
port buffers; 180 in x 200 to 250 um, y 500 to 550 um (column ``y``); and
98 beside the fetch pins. The lower utilization therefore did not clear
the column boundary, where the lanes' results cross into the reduction on
the tile's one horizontal layer, and the port buffers added a hot spot at
the north edge. The next remedy lies in those two places: the slice
columns' widths and order around ``s``, and a wider hub pin group.

The ECO stage (``make tile-eco ROUTE_THREADS=14``, flow of commit
5efe4f7) read the lines below on the extraction scaled for each corner,
changed 221 cells by sizing and pin swaps and rerouted 642 nets in two
iterations of the detailed router, which left 4,095 markers. The final
stage then read the second set of lines.

::

   eco_before, extracted parasitics
   slow     setup      -0.625    -65.306
   fast     hold        0.027      0.000
   final, extracted parasitics
   slow     setup      -0.496     -9.404
   slow     hold        0.192      0.000
   fast     hold        0.049      0.000
   failing endpoints: setup 71, hold 0
   limit violations: slew 0, capacitance 4, fanout 14

The tile's GDS was streamed from the final database and its views
written from it, one corner a session (``make tile-gds``, ``make
tile-views TILE_VIEW_STAGE=final``). Its registers are clocked 2.533 ns
after the pin on average at the slow corner (2.312 to 2.777 ns).

2. Top
======

The top was built from synthesis in the moved floorplan on the tile's
views from its clock-tree stage (``make top-grt THREADS=5
TILE_VIEW_STAGE=7_cts``), with ``test_mode`` held at 0 in func (commit
7c8baf5). Placement ended at 47.9% (outside the tile row). The clock tree
met setup by 0.048 ns and hold by 0.045 ns on placement parasitics, and the
tiles' registers were clocked within -0.021 to +0.168 ns of the top's mean
at the slow corner and +0.124 to +0.282 ns at the fast one. The tree
builder gave three branch buffers 16 loads each, which the clock-tree stage
now splits (commit ec905ff; six buffers added, largest fanout 8).

The global route was made three times, as listed below; each change was
made for what the previous one showed.

=====================================  ==========  ==========  ==========
Figure, after the antenna diodes       One round   Two rounds  Two rounds,
                                                               slew first
=====================================  ==========  ==========  ==========
Setup WNS, slow (ns)                   -1.964      -0.003      +0.002
Setup TNS, slow (ns)                   -9.580      -0.003      0.000
Hold WNS, fast (ns)                    -0.163      -0.116      -0.147
Slew and capacitance misses            45 and 7    40 and 6    0 and 0
=====================================  ==========  ==========  ==========

With one repair round, the incremental route after its 683 buffers
detoured net ``_02024_`` (two pins 145 um apart, under row 1's centre gap)
to 0.5 pF, and its ``sg13g2_nand2_1`` driver then took 3 ns. A second
round, as in the tile, repaired that (commit ed0b736), but the reroutes left
40 slew and 6 capacitance misses, so each round now repairs slew and
capacitance (with half of each limit to spare) before timing. The last
global route used 16,750 cells, 50.8% of the core outside the tile row. The
three hold misses are at the SRAMs' data pins, with 1.0 ns of library hold
time at the fast corner, and are left to the ECO's delay buffers.

The detailed route (``make top-route ROUTE_THREADS=5``) read 17,320,
5,623, 5,112, 324, 80, 58 and 0 markers after its first seven iterations,
and after two antenna rounds no antenna violation was left (45 minutes in
all).

The ECO stage ran on the tile's final views (``make top-eco
ROUTE_THREADS=11 TILE_VIEW_STAGE=final``, flow of commit 5efe4f7). It gave
two registers a clock buffer of their own, ``u_vertex_in.beat_valid_reg``
(839 um from its branch buffer) and ``u_fetch_b.request_epoch[4]_reg``
(593 um), changed 105 cells and rerouted 257 nets with no marker left and
no antenna miss after one round. The extraction read the first set of
lines below, and the final stage the second.

::

   eco_before, extracted parasitics
   slow     setup      -1.279    -97.265
   fast     hold       -0.004     -0.007
   final, extracted parasitics
   slow     setup      -0.717    -38.135
   slow     hold        0.185      0.000
   fast     hold        0.045      0.000
   failing endpoints: setup 116, hold 0
   limit violations: slew 46, capacitance 25, fanout 7

The setup misses lie in the constant arbiter and on the constant store's
capture registers, whose nets read up to four times their global-route
capacitance once extracted (``u_const_store.g_bank[1].captured_data[62]``:
0.213 pF at the global route, 0.497 pF extracted at maximum RC). The
global route's estimate therefore misjudges the spine's nets, and the ECO,
which only sizes, cannot recover them. An earlier trial of the ECO and
finishing stages on the tile's clock-tree views read -0.323 ns; the final
views' later clock at the tiles and their routed input loads account for
the difference.

The top's GDS takes in the tile's GDS, and the top's views were written
from its final database (``make top-gds``, ``make top-views``).

3. Sign-off
===========

``signoff run --record`` was started on both levels' final databases
(``--out build/signoff-tile-r14`` and ``build/signoff-top-r14``, ``-j 3``
and ``-j 4``, configuration of commit 7c8baf5). The items below had
finished when this pass was landed; the rest of both runs (among them DRC
at both levels, LVS and drop at the top, and the RTL, mutant and coverage
checks) had not.

Tile: lock, design, size, structure, macros, equiv, grid, placement,
crossings, parasitics and corners passed. Antenna failed on 49 nets (no
antenna round after a route that kept markers), electrical on 4 pins'
capacitance (worst 328.5 fF), slack on setup at the slow corner
(-0.493 ns, 69 endpoints; hold met), and LVS on 260 shorts, all from the
router's markers.

Top: lock, size, design, structure, equiv, antenna, crossings (with the
register port's crossings listed), placement, grid, bench, coverage,
parasitics, routing, corners, clocks, gatesim, power, sdc, constrained and
exceptions passed. Slack failed on setup (-0.761 ns func slow, 118
endpoints; -0.010 ns in shift and capture on the register port
crossing) and hold (-0.006 ns fast on two tile inputs), electrical on slew
(45 pins) and capacitance (25 pins, worst 840 fF), and macros because the
top was placed and routed on the tile's clock-tree abstract, whose
obstructions end 0.6 um inside those of the routed tile's.

4. Own checks
=============

``make own-checks`` on both final databases gave the flat timing below
(setup and hold WNS and the largest register skew across the levels, in
ns); the supply drop, scan shift and floorplan check had not finished when
this pass was landed.

::

   func     slow  setup -0.717  hold 0.185  skew 1.112
   func     fast  setup  1.343  hold 0.015  skew 0.608
   shift    slow  setup -0.016  hold 0.185  skew 1.112
   capture  slow  setup -0.016  hold 0.185  skew 1.112

The largest skew lies between ``u_fetch_b.fetch_data[17]_reg`` and
``u_tile2/fetch_data_q[17]_reg``, against 0.300 ns: the fetch banks'
capture registers sit behind clock gates that the tree builder hung 690 to
770 um from their drivers.

The tile's whole run then ended. Its routing check failed on the
router's markers (1,896 Metal2, 903 Metal3 and 255 Metal4 shorts, 790
spacing violations) and its DRC on 485 Metal2, 43 Metal3 and 11 Metal4
spacing, 10 Metal2 width and 1 Via2 spacing results; bench, coverage,
mutants, gatesim, clocks, power, drop (ir), sdc, constrained, exceptions
and rtl passed. It read SIGNOFF FAIL only because the pending list it read
at its start still held rows for checks that now pass; with the list of
this pass its misses are all listed. Its figures went to
``runs/signoff.csv`` (setup -0.493 ns, hold +0.052 ns, 15.6 mW).

The top's LVS later passed 12 of its 13 items; the remaining one asks for
the tile to be shown clean (signed off) first. The top's DRC, drop, RTL
and mutant checks had not finished when this pass was landed.

The own scan shift flushed a pattern through every chain of both routed
netlists (PASS), the floorplan checks passed at both levels and the top's
slice check passed. The tile's slice check failed: two of its 4,538
flip-flops (``u_dest.sdst[21]_reg``, ``u_sequencer.o_rb[0]_reg``) lie up
to 24 um below the control band's edge, moved by a legalization after the
slices were released for repair.

5. Not run and next steps
=========================

Not finished at the landing: the rest of both sign-off runs and of the own
checks. Next steps, from what R14 showed: route the tile's column boundary
around ``s`` and the hub's pin edge with fewer pins per square (slice
widths and order, a wider hub pin group), give the tile antenna rounds once
its route is clean, route the top again on the final tile abstract, and
bring the spine's global-route estimate closer to its extraction, or repair
with buffers after the route.
