==============================================================
R19: the tile's second route pass; the top's boundary clocks
==============================================================

R18 left the tile's detailed route with 644 markers after iteration 14,
the tile's setup at -0.697 ns and its clock slew at 156 ps (both waiting
on a clean route), and the top with a setup miss of 0.090 ns and 0.453 ns
of register skew across the tile boundary (flat timing). R19 takes R18's
first pass up again with a second pass of the router, and changes the
top's ECO so that it balances the clocks of the registers that exchange
data with the tiles. No RTL changed.

1. Tile: the second pass
========================

The detailed route's first pass stops after iteration 14 (the router's
own end for this tile). The stage now takes a routed database that kept
markers up again (``flow/scripts/detail_route.tcl``; setting
``route_continue_iteration``, 40, in the tile's section Detailed route):
it reads the first pass's wires, runs ``detailed_route
-single_step_dr``, lets a checking step (``drt::step_dr`` with a size of
7 and no rip-up) find the markers of the wires as they stand, and then
runs the router's own schedule from iteration 15 to 40 one step at a
time (shape cost 8, marker cost 32, as the router's schedule gives for
those iterations). Without the checking step the first scheduled step
read no markers and ended at once. ``ROUTE_RESUME=1`` lets the stage take
the first pass from the database that an earlier run of it kept
(``9_route_first.odb``), so that R18's first pass (flow of commit
8e03102) was not routed again.

The second pass ran on twelve threads (flow of commit 6adbd02), from
02:46 to 06:31, 3 hours 45 minutes. The checking step found 644 markers,
as the first pass had reported. Markers after each iteration:

::

   iteration  15   16    17   18   19   20   21   22   23   24   25   26   27
   markers   591  486  1139  585  375  269  225  187  186  154  154  145  134
   iteration  28   29   30   31   32   33   34   35   36   37   38   39   40
   markers   119  116  116  116  114  114   97   95   91   88   88   67   66

Iteration 17 doubled them for one step. The late iterations spent their time on one window each:
iteration 37 took 35 minutes and iteration 39 about 25.

The 66 markers left: 46 Metal2 shorts, 13 Metal4 shorts, 1 Metal3 short,
4 Metal2 and 2 Metal3 spacing violations, all in one strip at the west
edge of column ``s`` (x 300 to 350 um, y 350 to 650 um), where R18's
first pass had left about 390 of its 644.

2. Top: the boundary clocks
===========================

Flat timing on R18's databases read 0.453 ns of register skew across the
tile boundary at the slow corner, with 257 register pairs over 0.300 ns:
the hub's boundary registers are clocked about 3.75 ns after the edge,
the fetch stage's about 3.06 ns and the tiles' between 3.27 and 3.48 ns
(R18 record, section 7). The top's ECO stage now balances them
(``flow/scripts/boundary.tcl``, settings ``eco_boundary_*`` in the top's
section ECO). Five ECO runs on R16's routed top and R18's tile views
(four threads) gave its form:

========  =============================================  ===============================
ECO run   Change                                         Result
========  =============================================  ===============================
1         the tiles' clock trunk routed again with       trunk 0.877 pF and 4.1 kOhm
          the balancing buffers                          (0.588 pF and 1.9 kOhm before);
                                                         tile clock pins 2.42 ns against
                                                         1.34; skew -1.081 ns
2         late registers' tree buffers sized up          76 cells sized, 6 Metal1
          (phase 1)                                      markers where the larger
                                                         buffers overlapped kept wires;
                                                         stopped
3         tiles delayed by buffers between their         buffers placed at each tile's
          branch buffers and clock pins                  origin, 1,400 um from its clock
                                                         pin: hold -0.340 ns at fast
4         as 3, buffers at the clock pin; early          a leaf net ahead of a constant
          registers delayed at their highest tree        store bank's clock gate went from
          node                                           0.197 to 0.387 pF: bank registers
                                                         at 4.0 to 4.1 ns, skew -0.609,
                                                         hold -0.114 ns
5         as 4, delay buffers only on the shorter side   see section 4
          of a tree node and only on clock nets that
          span at most 120 um
========  =============================================  ===============================

The form that stands (commit 2fb8f5b): the sizing phase is off at the top
(``eco_boundary_resize`` 0); each tile is delayed by buffers of its
branch buffer's size between that branch buffer and the tile's clock pin;
early registers are delayed by a buffer at the highest tree node that
holds only early ones, on the shorter side, where that node's net spans
at most 120 um (``eco_boundary_max_span``); every buffer stands at the
pin it drives; the clock nets that the ECO routes again keep to Metal4
and Metal5 (``eco_clock_layers``). Window 0.12 ns, step 0.10 ns,
``sg13g2_buf_4``, at most ten rounds. The ECO also swaps delay cells on
paths with less than 0.2 ns of setup slack for shorter ones
(``dlygate4sd3`` to ``sd2`` to ``sd1``), as long as hold keeps its
margin (``eco_relief_slack``): R18's worst path ran through three of
them into an SRAM data input.

3. Tile: ECO, finishing and sign-off
====================================

The ECO passed the routed database on unrepaired, since it kept markers
(R18 record, section 5); the finishing stage, GDS and views ran with the
flow of commit 2fb8f5b (``make tile``). The final report (flow,
extracted, slow corner): setup -0.690 ns (TNS -10.873, 62 endpoints),
hold met.

The tile's sign-off run (``--record``, every check but the DRC, eight
jobs) read PARTIAL, 21 checks passed:

::

   OPEN  routing      Metal2 42 shorts and 4 spacing, Metal3 1 and 2,
                      Metal4 13 shorts; 35 shorts in the trace
   OPEN  antenna      49 nets (ratio up to 372.62 against 200)
   OPEN  lvs          25 shorts
   OPEN  slack        -0.68662 ns, u_operand.operand_x[20]_reg/Q to
                      u_scalar.m2_base[8]_reg/D; 62 of 13738 endpoints
                      miss, by 10.61 ns in all
   OPEN  clocks       slew/typ_1p20V_25C: 156.35 ps (at most 150),
                      u_vec.n_compare_reg/CLK; 3 pins over
   PASS  mutants      30 of 30, 16 of 20 (survivors 91, 96, 97 and 101,
                      control logic, as in R18)
   PASS  coverage, bench, rtl, equiv, gatesim, electrical, ir and the rest

The DRC ran apart (``--only drc``, six jobs, 2,474 s): the wells and
front-end decks found nothing, and the back-end and maximal decks 5
results, 4 Metal2 spacing (M2.b) and 1 Metal3 spacing (M3.b), all at the
route's markers (R18: 108).

4. Top on R19's tile
====================

The fifth ECO ran again from R16's routed database on R19's tile views
and GDS (scripts of commit 2fb8f5b, run directly: ``make`` would have
rebuilt the top from its floorplan on the changed tile Liberty):

::

   boundary balancing: 29 clock buffers; 67 instances changed or moved,
   122 nets routed again, 0 markers
   final: slow setup -0.021 (2 endpoints); hold +0.271 (slow), +0.038 (fast)

The top's sign-off run (``--record``, every check but the DRC, eight
jobs) read PARTIAL, 26 checks passed:

::

   OPEN  slack        -0.009859 ns, scan_en to u_tile1/scan_en; 1 of 7990
                      endpoints; hold +0.041641 ns
   OPEN  lvs          12 of 13 items passed (the tile inside)
   OPEN  levels       the tile has no passing run
   PASS  mutants      27 of 30, 20 of 20 (survivors 6, 15 and 29)
   PASS  electrical, clocks, macros, antenna, routing, coverage, ir and
         the rest

The top's DRC was not run on this GDS. The recorded power figure of the
top rose from 29.29 mW (R18) to 94.75 mW; the difference is close to four
times the tile's own 16.30 mW, which reads as the tiles' power now being
counted at the top. This run did not trace it.

5. Own scripts
==============

``make own-checks`` on R19's tile and top:

::

            mode     corner  setup WNS   skew
   summary  func     slow     -0.690    -0.360  FAIL
   summary  func     fast               0.198  PASS
   summary  shift    slow      0.539    -0.360  FAIL
   summary  capture  slow      0.539    -0.360  FAIL
   tile's own drop    VDD 0.47 %, VSS 0.45 %
   top's own drop     VDD 0.82 %, VSS 0.68 %
   at the tile's cells VDD 1.29 %, VSS 1.13 % (limit 3.0 %)
   scan shift: every chain of both levels, 0 wrong, 0 unknown
   floorplan and slice checks: PASS at both levels

One of 2,554 register pairs across the boundary is over 0.300 ns:
``u_tile0/u_const.const_addr[0]_reg`` to
``u_const_arbiter.request_addr[0]_reg`` (0.360 ns), whose register sits
on a level-4 clock net that spans 467 um, beyond the balancing's 120 um.
R18 had 257 pairs over 0.300 ns and 0.453 ns at most.

6. What follows
===============

- Tile: the 66 markers lie where R18's first pass left most of its own,
  at the west edge of column ``s``; the next tile run should take that
  strip's density down at global placement and judge it by the global
  route's Metal2 and Metal3 guides there. The tile's setup (-0.687 ns),
  clock slew (3 pins), antennas (49 nets), DRC (5) and LVS (25) wait on a
  clean route.
- Top: the scan-enable input into the tiles (-0.010 ns); the one register
  pair on a long clock net (0.360 ns); the top's DRC on the landed GDS.
- The second pass alone takes about four hours on twelve threads, so that
  ``make signoff`` from a clean checkout, which routes the tile before the
  top, takes longer than one working session.
