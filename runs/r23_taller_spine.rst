==================================================
R23: a taller spine, and the top's first sign-off on R22's tile
==================================================

R23 makes the top's spine, the channel between the tiles and row 1,
75.60 um taller (257.04 um), moving every row above it north by one
TopMetal2 strap pitch, and keeps the spine's Metal2 region adjustment to
whole spine gcells. No RTL changed, and the tile is R22's, signed off.

1. Cause
========

R22's top stalled in its detailed route at 41 markers after iteration
15, 178 of 225 markers at iteration 10 lying in the spine at x 1,750 to
1,800 um, y 1,750 to 1,850 um (record ``r22_taller_tile.rst``). Read on
R22's databases (own OpenROAD queries, not committed):

- The markers of iteration 10 in that square: 143 shorts and 34 spacing
  markers, 97 on Metal2, 45 on Metal4, 30 on Metal3; 113 of the 177 in
  the 10 um column x 1,775 to 1,785 um, on the drain's reply data, the
  load buses and the hub's select nets.
- Cells there were no denser than elsewhere in the spine: about 30 cells
  and 100 signal pins in each 20 by 30 um bin from x 1,600 to 1,960 um.
- The global route's guides, counted a gcell (7.2 um) at a time over the
  spine's height: Metal3 carried 16 to 20 nets a gcell in most of the
  spine, against 17 tracks, with its highest mean (20) at x 1,771 to
  1,785 um; Metal5 13 to 16 against 17; Metal4, the vertical layer that
  carries row 1's centre-gap buses down, 12 to 13 against 15 in the
  column x 1,756 to 1,785 um and 0 to 3 east of 1,814 um. The guides
  overstate a little, since a pin's guide covers its gcell on two layers.
- That column is where the centre gap's east edge (x 1,781.28 um), the
  constant store's west SRAM pins (from x 1,784 um, Metal2, facing down)
  and tile 2's hub pins (x 1,720 to 2,020 um, Metal2, facing up) meet.
- The global-route log held eight GRT-0114 warnings ("Underflow in
  reduce: cap, reducedCap: 0, 65535") and 815,786 Metal2 resources after
  the adjustments against 441,572 before them: the Metal2 region
  adjustment reached into the gcell rows over the tiles' top edge and
  under row 1's macros, where the blocked edges have no capacity, and
  the reduction wrapped them round to 65,535 tracks.

2. Changes (commit 21a56aa)
===========================

- Every row above the tiles moves north by 75.60 um, one TopMetal2 strap
  pitch, so that the rows keep their place in the supply grid; the spine
  grows from 181.44 to 257.04 um, from 432 to 612 tracks on each
  horizontal layer. Die 3,370.56 by 2,492.62 um (8.40 mm2); core top
  2,491.02 um; macros, gaps, blockages, crossing rows, slice regions,
  side pins and the clock pin move with the rows.
- The spine's Metal2 region adjustment covers x 1,560 to 1,810 um, y
  1,700.00 to 1,943.00 um, the gcells that lie wholly in the spine.
- The floorplan check's bad input moves with the rows and is still
  rejected for both of its faults (macro overlap, gap at 59%).

A trial of the second change alone, on R22's clock-tree database (five
threads, not committed as a run): no GRT-0114, 291,945 Metal2 resources,
Metal2 demand 65,059 against R22's 64,990; global route -0.191 ns (TNS
-4.691, 50 endpoints). Its detailed route read 20416, 6633, 6665, 1210
and 628 markers after iterations 0 to 4 (R22: 20214, 7087, 6849, 1442,
693) and was stopped once R23's route had ended: the wrapped edges had
carried few nets, and the snap alone changed little.

3. Flow
=======

``make top-gds top-views THREADS=10 ROUTE_THREADS=10`` at commit
21a56aa, from R22's synthesis (unchanged inputs) on R22's signed-off
tile views, in a working build folder, 08:55 to 09:34:

::

   clock tree     -0.277 ns (TNS -2.346), hold +0.041 ns (placement estimate)
   global route   -0.400 ns (TNS -2.559, 17 endpoints), hold +0.050 ns,
                  no overflow, no GRT-0114; utilization 45.5% outside the
                  tile row (43.6% placed), 15,942 cells
   detailed route first pass 16106 4756 4329 250 3 0 (iterations 0 to 5)
                  antenna round 1 (176 nets, 305 diodes): 6284 511 328 48 4 0
                  antenna round 2 (13 nets, 24 diodes):   715 50 37 0
                  antenna round 3 (1 net, 8 diodes):      231 91 101 4 0
                  no antenna miss left; 09:09 to 09:27
   ECO            62 clock buffers (tiles 0.65 to 0.72 ns early against
                  the boundary registers at first), 8 far-sink clock
                  buffers, 82 hold buffers, 74 delay cells made shorter;
                  its route 0 markers, one antenna round
   final          setup +0.043 ns at slow, hold +0.034 ns at fast (flow,
                  extracted), no failing endpoint, no slew or capacitance
                  miss; 648 clock buffers and 17 gates

The placement's picture is ``runs/images/vsp_top_place.png``; the routed
top's, after the second ECO of section 6, ``runs/images/vsp_top_final.png``.

At the global route every failing endpoint but one lay on ``scan_en``
(its budget follows the tree; worst -0.400 ns into ``u_tile2``); the
worst functional path read -0.004 ns (``u_vertex_in.beat_data[8]`` into
the input buffer's SRAM). The spine's guides read, against R22's, Metal3
13 to 18 nets a gcell (16 to 20), Metal5 8 to 11 (13 to 16) and Metal4
in the column under the gap's east edge 8 to 10 (12 to 13).

4. Sign-off of the top
======================

``signoff run --record`` of the top (four jobs, from 11:45, about 15 minutes) on
R23's final database (first ECO):

::

   PASS  slack        setup +0.038 ns, hold +0.023 ns (every mode and corner,
                      on the tile's views)
   FAIL  drc, lvs, electrical, levels: every item but one, the pending
                      row of R21's miss, which no longer matched a miss
                      (drc 3 of 4: the kit's rules without its extra rules
                      above 10,000 cells, density not checked, the tile and
                      the SRAMs black boxes; lvs 12 of 13; electrical 28
                      of 29; levels 1 of 2)
   OPEN  clocks       port_skew/func/slow: 0.57687 ns (at most 0.5),
                      u_vertex_in.beat_data[122]_reg/CLK at 3.408 ns, mean
                      3.985 ns; 128 of 1,965 port registers over
   PASS  lock, size, structure, placement, design, antenna, equiv,
         crossings, parasitics, grid, corners, bench, constrained,
         exceptions, sdc, power, routing, gatesim, coverage, macros, rtl,
         ir, mutants, goals
   SIGNOFF FAIL vsp_top (not signed off): 25 passed; failed: drc, lvs,
   electrical, levels; open: clocks

The 128 registers over are all the vertex input's beat registers, behind
the clock gate ``u_vertex_in.u_beat_gate``; the other 1,837 lie between
3.7 and 4.26 ns. The four stale rows were removed from
``signoff/pending``, and the clock row gave the port skew until the
second ECO (section 6).

5. Own scripts
==============

``make own-checks OWN_THREADS=4`` on R23's final databases and R22's
tile, beside the sign-off run:

::

            mode     corner  setup WNS  setup TNS  hold WNS  skew
   summary  func     slow     -0.103     -0.130    0.142    -0.407  FAIL
   summary  func     fast      1.358      0.000    0.034    -0.205  PASS
   summary  shift    slow      0.420      0.000    0.142    -0.407  FAIL
   summary  shift    fast      4.799      0.000    0.034    -0.205  PASS
   summary  capture  slow      0.420      0.000    0.142    -0.407  FAIL
   summary  capture  fast      4.799      0.000    0.034    -0.205  PASS
   largest skew: u_tile3/u_sequencer.idle_reg/CLK to u_feeder.idle_seen[3]_reg/CLK
   tile's own drop     VDD 0.82 %, VSS 0.70 %
   top's own drop      VDD 0.83 %, VSS 0.79 %
   at the tile's cells VDD 1.65 %, VSS 1.34 % (limit 3.0 %)
   scan shift: all 22 chains of both levels, 4,640 bits each, 0 wrong,
   0 unknown, verdict PASS
   floorplan and slice checks: PASS at both levels

Flat timing's setup miss runs from ``u_hub.select_preload[3]`` through
seven drive-1 placement buffers into ``u_tile3/load_data_q[10]``, whose
input passes the tile's hold delay cell (1.600 ns with 0.731 ns of slew
at its input); sign-off on the tile's views read the top met. The skew
miss: the ECO's boundary balance left ``u_feeder.idle_seen[3]`` at
3.710 ns against tile 3's view at 4.084 ns, and the flat reading of tile
3's own register is later still.

The four-state simulation (``make xprop``) first failed to compile on
R23's netlist: joining the clock tree's nets put an escaped tree net in
place of the plain input net of an ECO delay buffer without the space
that ends an escaped name. With that mended it ran and read 1,605
errors, unknown tile control pins from 21,806 ns on: the ECO's delay
buffers (``skewbuf_*``) were not joined with the tree, so in the
zero-delay run the tiles took their clock edge steps after the top's
registers. With them joined (commit 7dd4673) it passes (4,300 clock
edges, 101 register accesses, 0 errors), and its three bad inputs are
rejected.

6. A second ECO
===============

Commit 218db89 lets the top's ECO delay the top's registers clocked more
than 0.35 ns before the mean of all the top's registers at slow, after
the tiles' balance, with a buffer at the highest tree node whose
registers are all early (as the boundary balance does for early boundary
registers), and repairs setup to a 0.15 ns margin by sizing. Rebuilt
from R23's detailed route in a second build folder (eight threads, ECO to
views in eight minutes):

::

   eco: u_vertex_in.u_beat_gate.u_cell (128 registers) 0.237 ns before the
        mean 3.985 ns less 0.350, delayed by earlybuf_1
   (earlybuf_2 and earlybuf_3 likewise)
   eco: top registers from 3.653 ns, mean 4.003 ns, at slow (window
        0.350 ns), 3 buffers
   setup repair: 3 cells resized, 5 endpoints under the margin before,
        1 after (the beat gate's enable, -0.050 ns against 0.15)
   final: setup +0.057 ns at slow, hold +0.032 ns at fast, no failing
        endpoint, no slew or capacitance miss

The 0.15 ns margin did not reach flat timing's setup miss, which reads
above the margin on the tile's views: flat timing of this database reads
-0.100 ns there (own checks below). ``signoff run`` of the top in that
second build folder passed every check but lvs and levels, which found no
sign-off run of the tile for the tile's GDS at that folder's path (the
tile's report lies in the first folder); clocks passed, port skew
included. The database was then copied into the working build folder,
where make found nothing to rebuild, and signed off there (section 7).

7. Sign-off on the second ECO
=============================

``signoff run --record`` of the top in the working build folder (six
jobs, from 13:08, 12 minutes), with the clock row taken out of
``signoff/pending``:

::

   PASS  slack        setup +0.054 ns (func slow), hold +0.021 ns (fast),
                      every mode and corner, on the tile's views
   PASS  clocks       port skew 0.299 ns (at most 0.5), clock slew 96.8 ps,
                      latency 4.001 ns, register skew 0.560 ns
   PASS  drc          the kit's rules without its extra rules (over 10,000
                      cells), density not checked; the tile and the SRAMs
                      black boxes, the tile signed off on its own
   PASS  lvs          12 of 12 items (the tile by its own sign-off)
   PASS  levels       the tile's own run judged this GDS and RTL
   PASS  ir           0.172% (2.07 mV), static, ideal supplies on the 99
                      TopMetal2 pin shapes of each net
   PASS  mutants      27 of 30 (survivors 6, 15 and 29), 20 of 20
   PASS  coverage, electrical, antenna (the tile's inputs not checked, for
         want of ANTENNAGATEAREA in its abstract), routing, lock, size,
         structure, placement, design, equiv, crossings, parasitics, grid,
         corners, bench, constrained, exceptions, sdc, power (91.4 mW,
         each tile at the 15.34 mW of its own run), gatesim, macros, rtl,
         goals
   SIGNOFF PASS vsp_top: 30 passed

The top is signed off. Its figures went to ``runs/signoff.csv``.

8. Own scripts on the second ECO
================================

``make own-checks OWN_THREADS=3``, ``make own-cases``, ``make xprop``
and ``make xprop-cases`` on the signed-off top and R22's tile, beside the
sign-off run:

::

            mode     corner  setup WNS  setup TNS  hold WNS  skew
   summary  func     slow     -0.100     -0.100    0.146    -0.408  FAIL
   summary  func     fast      1.362      0.000    0.032    -0.206  PASS
   summary  shift    slow      0.420      0.000    0.146    -0.408  FAIL
   summary  shift    fast      4.799      0.000    0.032    -0.206  PASS
   summary  capture  slow      0.420      0.000    0.146    -0.408  FAIL
   summary  capture  fast      4.799      0.000    0.032    -0.206  PASS
   largest skew: u_tile3/u_sequencer.idle_reg/CLK to u_feeder.idle_seen[3]_reg/CLK
   tile's own drop     VDD 0.82 %, VSS 0.70 %
   top's own drop      VDD 0.83 %, VSS 0.79 %
   at the tile's cells VDD 1.65 %, VSS 1.34 % (limit 3.0 %)
   scan shift: all 22 chains of both levels, 0 wrong, 0 unknown, PASS
   floorplan and slice checks: PASS at both levels
   own-cases: short period, unknown cell, one via row and scan swap all
   rejected
   xprop: 4,300 clock edges, 101 register accesses, 0 errors, XPROP PASS;
   its three bad inputs rejected

Flat timing's setup miss is the path of section 5 (1 endpoint), and its
skew miss the pair of section 5.

9. What follows
===============

- The boundary skew (0.408 ns flat, 0.300 allowed): the boundary balance
  takes each tile as one arrival, its view's mean insertion delay; the
  tile's registers spread round it (2.669 to 3.145 ns at slow in R22),
  so the balance needs the arrival of each tile register that exchanges
  data with the top.
- Flat timing's setup miss on the hub's select path into tile 3: the
  tile's view reads the path met; a buffer of larger drive on that chain
  of drive-1 buffers, or a view whose input arcs follow the input slew
  into the tile's delay cells, is the next thing to try.
