=====================================================
R15: fitted wire estimate, tile pin access, top again
=====================================================

Run R14 left three causes behind its misses. The tile's detailed route kept
2,475 markers, most of them on Metal2 and in two squares; the top's spine
nets read up to four times their global-route capacitance once extracted;
and the top had been laid out on the tile's clock-tree abstract, whose
obstructions differ from the routed tile's. R15 answers each of them and
builds both levels again from the floorplan, the top on R14's final tile
views until R15's tile is finished.

1. What changed
===============

Wire estimate (commit c3e4fa8). The wire capacitance of every net longer
than 50 um in R14's routed databases was fitted by least squares against
its routed length on each layer (13,081 nets in the tile, 8,528 at the
top). The fit and the platform's values are listed in the table below.

==========  ====================  ====================  ====================
Layer       Platform (fF/um)      Fitted, tile          Fitted, top
==========  ====================  ====================  ====================
Metal2      0.169                 0.164                 0.139
Metal3      0.183                 0.207                 0.211
Metal4      0.166                 0.164                 0.166
Metal5      0.086                 --                    0.218
==========  ====================  ====================  ====================

The estimates before extraction now take 0.209 fF/um on Metal3 and
0.218 fF/um on Metal5, and scale every layer by the corner's factor (1.12
at slow, 0.88 at fast), as the extraction is scaled. On R14's global-routed
databases the lines below compare the platform's estimate, the fitted one
and R14's extraction before its ECO.

==========================  ==================  ==================  ==================
Slow-corner setup (ns)      Platform estimate   Fitted estimate     R14 extraction
==========================  ==================  ==================  ==================
Tile, WNS / TNS             -0.126 / -0.744     -0.762 / -183.2     -0.625 / -65.3
Top, WNS / TNS              +0.002 / 0.000      -1.480 / -205.5     -1.279 / -97.3
==========================  ==================  ==================  ==================

The fitted estimate is somewhat pessimistic, since short nets are
extracted at about 0.6 times their estimate, but it no longer hides the
long nets.

Tile (commit c3e4fa8). Three changes for the route markers:

- The scalar unit's tables are about 1,640 gates in the fan-in of its base
  and step registers, and the square of R14's markers at the east edge of
  column ``s`` held only them. Those gates get two free sites on each side
  in legalization.
- Slice flip-flops fill at most 45% of each 40 um window of a row, not of
  the whole row, so that the constant hub's 72 flip-flops no longer fill
  the band's corner beside the hub's pins.
- At routing, Metal2 keeps 40% of its capacity (adjustment 0.60) and
  Metal4 all of it: R14's global route filled 69% of Metal2's capacity
  against 36% of Metal4's, and Metal2 held 1,566 of the 2,475 markers. A
  global route of R14's clock-tree database with these values moved 37% of
  the Metal2 wiring to Metal4 without overflow.

Abstract (commit c3e4fa8). The obstructions of a level's abstract now
cover its whole outline on each layer, so that the abstract no longer
moves with the routing near the edges. The tile's views from R14's final
database were written again with it for the top.

Top (commit 822c529). Each SRAM's clock pin gets a buffer of its own
beside it, the repair at the global route keeps a fifth of the slew and
capacitance limits to spare instead of a half, Metal3 keeps 95% of its
tracks and Metal4 all of them, and the global route counts the congestion
of its incremental routes (below).

2. Tile
=======

The tile was built from its floorplan (``make tile-grt THREADS=6``).
Placement ended at 56.1% and no flip-flop left its slice through the global
route. The placement is pictured in ``images/vsp_tile_place_r15.png``
(north up; slice flip-flops coloured by column, the band's in cyan, other
cells grey): the band's flip-flops now stand in the 40 um windows, and the
tables' padded gates form the lighter field around the east edge of column
``s``, at about y = 190 to 530 um. The clock-tree stage met setup and hold
on placement parasitics. On the fitted estimate the global route read the
lines below before and after its two repair rounds, which added 410 and 95
buffers and sized 768 and 116 cells; it ended with 46,864 cells, 62.0% of
the core.

::

   grt_route, global-route parasitics
   slow     setup      -2.046   -639.989
   grt_antennas, global-route parasitics
   slow     setup      -0.612     -8.687
   slow     hold        0.186      0.000
   fast     hold        0.050      0.000
   failing endpoints: setup 27, hold 0

All the misses end at the scalar unit's base and step registers, after
about 30 gates from the operand registers through the tables; the last two
gates drive 84 and 46 fF. The tables' cells spread over about 130 by 370 um
in global placement, in R14 as now. The second round's incremental route
ended with one overflowing gcell on Metal3, which the stage's check did not
see (below); the detailed route was started on this database.

The detailed route (``make tile-route ROUTE_THREADS=8``, beside the top's
stages) read the counts below after each iteration, against R14.

=========  ========  ========
Iteration  R14       R15
=========  ========  ========
0          35,457    23,366
1          21,738    12,030
2          21,083    11,830
3          6,375     4,409
4          4,371     3,666
5          3,589     3,071
6          2,898     2,648
7          2,663     2,370
8          2,475     2,341
9          --        2,207
10         --        1,757
11         --        1,643
12         --        1,393
13         --        1,031
14         --        939
=========  ========  ========

The stage ended after iteration 14 with 939 markers (720 shorts, 219
spacing; 584 on Metal2, 190 on Metal3, 165 on Metal4) and 35 antenna nets,
3 hours 20 minutes after it started (at a lower priority from iteration 6
on, beside the top's stages and sign-off runs); 852 of the 939 lie in the
tables' square.

Iteration 0 found 5,318 Metal2 shorts against R14's 14,275, and as many
Metal3 shorts as R14 (6,132 against 6,152): Metal3, the one horizontal
layer, is now as much the limit as Metal2. After the first iterations the
counts fell by 1 to 26% an iteration, about as fast as R14's.

The router's report of iteration 10 (the 1,757 markers left by it: 1,155 on
Metal2, 390 on Metal3, 212 on Metal4) has none left beside the hub's pins,
where R14 had 503, but 1,549 in x 400 to 500 um, y 150 to 350 um: the
scalar unit's tables again, 50 um further south than in R14. The padding
did spread them (at most 40 of their gates in a 25 um square at 52%
utilization, against 50 at 65% in R14's placement), but the markers stayed
with them, which points to their wiring, not only their pins, as more than
the square's tracks carry. The next remedy lies in the tables themselves: a
region of their own over a wider area, or tables built so that fewer nets
cross them.

The ECO and finishing stages were run on a copy of the routed database in a
build folder of their own (``make BUILD=... tile-eco ROUTE_THREADS=8``,
then ``tile-final``), so that R14's landed tile stayed in place; no GDS or
views were made from them. The extraction before the ECO read the lines
below, against the global route's -0.612 ns (TNS -8.687, 27 endpoints) on
the fitted estimate; R14 read -0.625 ns (TNS -65.306) extracted against
-0.126 ns (TNS -0.744) on the platform's values. The ECO changed 74 cells
and rerouted 226 nets, and its three iterations of the detailed router left
1,884 markers (2,949, 2,054 and 1,884), as R14's ECO had raised 2,475 to
4,095.

::

   eco_before, extracted parasitics
   slow     setup      -0.830     -7.722
   slow     hold        0.154      0.000
   fast     hold        0.021      0.000
   failing endpoints: setup 25, hold 0
   final, extracted parasitics
   slow     setup      -0.275     -2.102
   slow     hold        0.194      0.000
   fast     hold        0.050      0.000
   failing endpoints: setup 13, hold 0
   limit violations: slew 0, capacitance 0, fanout 11

R14's final tile read -0.496 ns (TNS -9.404, 71 endpoints) with four
capacitance misses. The fitted estimate thus put the global route's total
negative slack within 13% of the extraction's, where R14's was a hundredth
of it, though the worst path still read 0.22 ns worse once extracted.
These extracted figures come from a database whose route still has 1,884
markers, so they are not sign-off figures.

3. Top
======

The top was built from synthesis on the tile's R14 views written again
with whole-outline obstructions (``make BUILD=... top-grt THREADS=6``, a
build folder of its own, so that the tile could route beside it).
Placement ended at 48.1% outside the tile row. On the fitted estimate the
first global route read -1.923 ns of hold at the slow corner on an SRAM's
address pins: its clock pin hung 278 um from its leaf driver and read a
2.08 ns slew, which raised the SRAM's hold time to 2.5 ns. Each SRAM clock
pin now gets a buffer of its own beside it (commit 822c529), and the clock
tree was built again; the tiles' registers were then clocked within
-0.136 to +0.085 ns of the top's mean at the slow corner.

The global route was then made four times, as listed below; each change
was made for what the previous one showed. Slacks are on the fitted
estimate at the slow corner, after the two repair rounds and after the
antenna diodes.

================================  ==========  ==========  ==========
Figure                            R15a        R15c        R15b
================================  ==========  ==========  ==========
Slew and capacitance margin       50%         20%         20%
Metal3 / Metal4 adjustment        0.1 / 0.1   0.1 / 0.1   0.05 / 0.0
Buffers of the first repair       1,115       346         274
Setup after the rounds (ns)       -1.390      -0.228      -0.203
Setup after the diodes (ns)       -4.707      -2.207      -0.203
Overflowing gcells, incremental   not         5, 7, 7     0, 0, 0
routes                            counted
================================  ==========  ==========  ==========

In R15a the incremental routes detoured the register port's nets under the
instruction banks (two cells 62 um apart joined by 0.40 pF, -4.707 ns),
and the stage's check read no overflow, since the router writes every
later congestion report under the name of the session's first route. The
check now counts what each later route wrote (commit 822c529); a fourth
trial made before that fix ended when a stage script was edited under the
running session, and is not counted. In R15c the antenna repair's
reroute left one scan net from ``u_const_arbiter.older[28]_reg`` at
1.29 pF (-2.207 ns). R15b, with Metal3 keeping 95% of its tracks and
Metal4 all of them, ended without overflow at -0.203 ns (93 endpoints,
TNS -6.727 ns), hold met, 16,319 cells, 50.5% of the core; its misses run
from the drain's and the fetch's SRAMs to their capture registers, whose
SRAM clocks now come one buffer later.

The detailed route of R15b (``make BUILD=... top-route ROUTE_THREADS=6``)
read 18,439, 6,576, 6,174, 970, 404, 383, 352, 350, 350, 350, 221, 185 and
185 markers after iterations 0 to 12 (R14: 17,320, 5,623, 5,112, 324, 80,
58 and 0). The report of iteration 10 places all 221 of its markers but
three in one 50 um square below row 3, x 1,550 to 1,600 um and y 1,950 to
2,000 um, which holds 294 cells: 77 ``sg13g2_buf_1``, most of them port
buffers (``input*``, ``output*``), and 20 hold buffers. Above it, 55 pins
of the north edge lie between x 1,500 and 1,650 um (the register port's
``reg_*``, ``pclk`` and ``prst_n`` among them), over the instruction bank
and the centre gap's placement blockage, so their buffers can sit no
nearer than the first free rows below row 3.
From iteration 6 on the router worked on that square alone, in one thread,
at six to ten minutes an iteration, so the route was stopped after
iteration 12 and no database was written. The next remedy is to spread
those buffers (padding, or the register port's pins over the centre gap
rather than over the bank).

R15c, the global route with R14's Metal3 and Metal4 adjustments and an
overflow allowance of ten gcells, was not routed: its antenna reroute left
the 1.29 pF scan net above.

4. What was landed
==================

The flow of commits c3e4fa8 and 822c529 (fitted estimate, tile padding,
windows and layer adjustments, SRAM clock buffers, overflow check,
whole-outline abstracts) is in the repository, with the top's settings of
R15b. Neither level's R15 database reached GDS in this pass, so the
databases, GDS, views and sign-off figures of the README remain R14's.
The sign-off checks of R14's top that had not finished in the previous
pass were run again on the same databases (``--only drc,ir,rtl,mutants``,
``--out build/signoff-top-r14b``).
