=================================================================
R21: make signoff from a clean checkout, with the band's blockage
=================================================================

R21 runs ``make signoff`` in a clean clone with an empty build folder, on
the flow of R20's landing with the band's partial blockage in the tile's
global placement, to take both levels from RTL to GDS and through
``signoff run`` and the own scripts in one command. No RTL changed.

Command, in a clone of commit 0095701 with an empty build folder:

::

   make signoff THREADS=10 ROUTE_THREADS=11 SIGNOFF_JOBS=4

Commit 0095701 changed only the sign-off target: the tile's
``signoff run`` now goes beside the top's flow, which needs only the
tile's views and GDS, and each step writes its exit status, which the
target reads at its end.

1. The tile
===========

Synthesis to global route took 9 minutes (20:42 to 20:51). The global
route repeated R20's trial with the blockage: -0.444 ns (TNS -7.133, 31
endpoints, after its antenna repair) at the slow corner, hold met, no
overflow. The detailed
route's first pass (20:51 to 21:52) repeated the trial's markers after
every iteration and ended with 441. The second pass, in its own session
(21:52 to 00:16, beside the trials of section 3 for most of that time),
found 439 and repeated the trial's first six iterations:

::

   iteration  15   16    17   18   19   20   21   22   23   24   25   26   27
   markers   409  405  1107  492  399  314  259  195  195  165  165  147  141
   R19       591  486  1139  585  375  269  225  187  186  154  154  145  134
   iteration  28   29   30   31   32   33   34   35   36   37   38   39   40
   markers   139  138  138  117  111  111  101  101   96   96   91   91   91
   R19       119  116  116  116  114  114   97   95   91   88   88   67   66

The route ended with 91 markers, against R19's 66: 70 Metal2 shorts, 13
Metal2 spacing violations, 5 Metal3 and 3 Metal4 shorts. They no longer
lie at column ``y``'s east edge (1 in the strip from x 300 to 350 um):
76 lie in column ``s`` between x 350 and 450 um and y 500 and 700 um, 51
of them in the square from x 400 to 450 um and y 550 to 600 um, and 10
in the north band. The blockage thus took the first pass from 644
markers to 441 and moved the residue into column ``s``, where the second
pass's late iterations did not clear it.

Cell density by 50 um square on the routed database (an own OpenROAD
script, not committed; cells by their centre, fill and taps left out):

======================  =======  =======  ============================
Square (um)             Cells    Density  Most cells
======================  =======  =======  ============================
x 300-350, y 550-600    119      0.40     flattened logic, buffers
x 350-400, y 550-600    146      0.80     flattened logic, 49 buffers
x 400-450, y 550-600    148      0.68     flattened logic, 36 buffers
x 450-500, y 550-600    158      0.56     flattened logic
x 400-450, y 500-550    204      0.77     flattened logic
x 400-450, y 600-650    158      0.70     flattened logic, 51 buffers
======================  =======  =======  ============================

The band under the blockage (x 306 to 330 um) holds 40%, and the cells it
turned away packed the squares east of it, in column ``s``, to 68 to
80%, where the markers now lie. A blockage over the band alone moves the
crowding by one square; the next trial should cap the density of the
whole stretch from x 300 to 460 um at the level of the tile (about 60%)
and judge it by those squares at the global route.

The ECO passed the routed database on unrepaired (it kept markers). The
final report (flow, extracted, slow corner at maximum RC): setup
-0.347 ns (TNS -2.945, 28 endpoints) against R19's -0.690 ns; hold met
(+0.011 ns at fast). Clock tree: 4,538 registers, arrivals 2.373 to
2.787 ns at slow. Utilization 57.2% placed and 63.4% at the global
route. The finishing
stage, GDS and views ended at 00:19. The routed tile's picture is
``runs/images/vsp_tile_final.png`` and its placement's
``runs/images/vsp_tile_place.png``.

2. The top's step stopped at once
=================================

The sign-off target's step for the top (``make top-gds top-views``)
stopped at once: make had no rule for ``build/vsp_top/final.v``, which
``top-views`` lists and the finishing stage writes. The rule that names
the finishing stage's other outputs now names it too (commit 1a616d2).
The top's sign-off run beside it then failed on the missing files, as
it should. ``make signoff`` was started again in the same clone after a
pull of that commit, at 00:23: make found every tile stage up to date,
since none of their inputs had changed in content, and ran the tile's
sign-off and the top's flow side by side.

3. Trials of a marker repair (not kept)
=======================================

A repair stage for the route's markers was tried on the first pass's
database (441 markers), four threads each: the cells whose outline meets
a marker's box grown by 1 um (272) were given one site of padding each
side and legalized with every other cell held, the wires of every signal
net on them and of every net a marker names were removed, and the
incremental global route and the detailed route laid them again.

=========================================  ===============================================
Trial                                      Markers
=========================================  ===============================================
plain detailed route to iteration 14,      641 (193 cells moved, 650 nets routed again)
marker nets not yet read
as above, with the marker nets             558 (711 nets)
router stepped: the removed nets laid at   9,275 laid; 2,751, 1,588 and 985 after three
the first iteration's costs, then 14       steps; 408 after 14
steps that rip up only at markers at the
late iterations' costs (shapes 128,
markers 128, fixed shapes 400)
as above, no padding, the removed nets     5,687 laid; 2,541, 1,532 and 1,122 after three
laid at the late costs                     steps: stopped
=========================================  ===============================================

None beat the second pass, which took the same database from 439 markers
to 409 in one iteration and 91 by its end: the nets laid again crossed
the kept wires of their neighbours thousands of times, and the steps
spent their time undoing that. The stage was not kept.

4. Sign-off of the tile
=======================

The target's ``signoff run`` of the tile (four jobs, beside the top's
flow; 20 minutes) read:

::

   OPEN  routing      Metal2 68 shorts and 13 spacing, Metal3 5 shorts,
                      Metal4 3 shorts; 42 shorts in the trace
   OPEN  antenna      58 nets (net23329 on Metal3 at
                      u_fetch.gen_entry[6].word[49]_reg/D, ratio 327.79
                      against 200)
   OPEN  drc          M2.a 4, M2.b 10, all at x 390 to 406 um,
                      y 549 to 569 um (column s); density not checked
   OPEN  lvs          25 shorts
   OPEN  slack        -0.33639 ns, u_operand.operand_x[11]_reg/Q to
                      u_scalar.m2_base[3]_reg/D; 27 of 13738 endpoints
                      miss, by 2.773 ns in all
   OPEN  clocks       slew 160.59 ps against 150 at u_vec.n_compare_reg/CLK
                      at typical, 5 of 4538 pins, every mode
   FAIL  record       setup_slack_ns -0.33639, recorded as -0.68662
   PASS  mutants      30 of 30, 16 of 20 (survivors 91, 96, 97 and 101)
   PASS  coverage     lines 607 of 607, branches 243 of 243
   PASS  lock, design, size, structure, placement, grid, crossings,
         equiv, parasitics, electrical, corners, power, bench, sdc,
         constrained, gatesim
   SIGNOFF FAIL vsp_tile: 21 passed; failed: record

The record check compares the run's figures with ``runs/signoff.csv``,
which held R19's. ``signoff run --record`` on the same database (four
jobs, 01:00 to 01:24) wrote R21's figures there and read SIGNOFF OPEN:
every miss above is on the pending list, with R21's figures.

Two trials of that (``make tile-grt`` from scratch, four threads each,
the blockage as an extra setting, not committed), judged at the global
route by the same squares and by the signal pins of each 50 um square
(cells by their centre):

======================  ==============  ============================  ============================
Blockage over           Global route,   Squares x 350-450,            Most pins in a 50 um square
x 300-460, y 380-680    slow corner     y 500-650 (density)
======================  ==============  ============================  ============================
none beyond the band    -0.444 ns       0.68 to 0.80                  621 (x 400, y 500), 0.77
(R21)                   (TNS -7.133)
50%                     -0.765 ns       0.32 to 0.38                  571 (x 500, y 750)
                        (TNS -15.900)
55%                     -0.356 ns       0.31 to 0.50                  592 (x 300, y 750)
                        (TNS -8.787,
                        49 endpoints)
======================  ==============  ============================  ============================

Both routes had no overflow. The wider blockage empties the squares
where R21's markers lie, and the busiest square in pins then lies
elsewhere; R21's square at x 300, y 750 held 589 pins and no cluster of
markers, so pins alone do not predict them. Neither trial was routed in
detail: that takes about three and a half hours, and is the test that
decides.

5. The top
==========

The top's flow started at 00:23 on the tile's final views. Its global
route read -0.259 ns (TNS -1.057, 19 endpoints) at the slow corner, hold
met, no overflow (R16: -0.215 ns, TNS -4.081, 51 endpoints); 16,389
cells, 50.5% utilization outside the tile row (48.2% placed). Its
detailed route (eleven threads, 00:34 to 02:00) ended its first pass
with no marker:

::

   first pass       20493 7008 6800 647 259 250 211 210 149 118 99 21 6 6 0
   antenna round 1  9121 860 681 156 125 80 69 31 31 10 10 0   (167 nets)
   antenna round 2  849 128 94 38 14 14 0                      (16 nets)

and no antenna miss after the second round. The ECO (02:00 to 02:05)
balanced the tiles' clocks and the boundary registers, resized the
drivers of five SRAM pins near their limits, swapped four delay cells on
SRAM data paths for shorter ones, and routed 192 nets again with no
marker (one antenna round, 2 nets). The final report (flow, extracted):
setup +0.033 ns at slow, hold +0.026 ns at fast, no failing endpoint.
The finishing stage, GDS and views ended at 02:06.

The target's ``signoff run`` of the top (four jobs) read, before its
DRC had ended:

::

   PASS  slack        setup +0.0367 ns (func slow), hold +0.0438 ns
                      (shift and capture fast); FAIL only because the
                      pending row for R19's scan-enable miss no longer
                      matches a miss
   FAIL  electrical   slew 0.8459 ns against 0.5952 at
                      u_const_store.g_bank[0].u_high.u_macro/A_DIN[20]
                      (slow; 0.6938 against 0.476 at typical, 0.58
                      against 0.38 at fast), every mode
   FAIL  clocks       slew 169.67 ps against 150 at
                      u_drain.slots_used[1]_reg/CLK at typical, 1 of 2042
                      pins, every mode
   OPEN  lvs          12 of 13 items (the tile inside)
   PASS  lock, size, structure, equiv, placement, antenna, crossings,
         grid, design, parasitics, corners, power, routing, bench,
         constrained, exceptions, sdc, macros, gatesim, coverage, ir

The SRAM pin's net is driven by the buffer that carries it across the
SRAM row (``cross_place_row2_134``, about 370 um above the pin, with a
second load 270 um to the east); the ECO had sized that buffer up from
``sg13g2_buf_4`` to ``sg13g2_buf_8`` on a slew of 1.500 ns. The register
with the slow clock edge hangs on a level-4 clock net among the leaf
buffers, 174 um from their driver, and its slew at slow stayed under the
ECO's threshold for a buffer of its own (0.25 ns). Both are new rows in
``signoff/pending``; the scan-enable row was removed.

6. Own scripts
==============

``make own-checks`` (four threads) on R21's final databases, run beside
the top's sign-off:

::

            mode     corner  setup WNS  setup TNS  hold WNS  skew
   summary  func     slow     -0.347    -11.387    0.199    0.453  FAIL
   summary  func     fast      1.386      0.000    0.026    0.238  PASS
   summary  shift    slow      0.474      0.000    0.199    0.453  FAIL
   summary  shift    fast      4.883      0.000    0.026    0.238  PASS
   summary  capture  slow      0.474      0.000    0.199    0.453  FAIL
   summary  capture  fast      4.883      0.000    0.026    0.238  PASS
   largest skew: u_drain.drain_req[0]_reg/CLK to u_tile0/drain_req_q_reg/CLK
   tile's own drop     VDD 0.39 %, VSS 0.56 %
   top's own drop      VDD 0.83 %, VSS 0.68 %
   at the tile's cells VDD 1.22 %, VSS 1.25 % (limit 3.0 %)
   scan shift: every chain of both levels, verdict PASS
   floorplan and slice checks: PASS at both levels

The top's DRC (the kit's decks with the extra rules, four jobs) was still
running at 03:06, and the target's own scripts, ``make own-cases`` and
the four-state simulation had not run on these databases when this
record was written.

7. What follows
===============

- Tile: the markers follow the crowding. The band's blockage moved it
  one square east; the next tile run should take a wider blockage (the
  55% trial of section 1 is the candidate, -0.356 ns at the global
  route) through a detailed route and judge it by the markers left after
  the first pass and by the squares of section 1.
- Top: the SRAM pin's slew (drive the row crossing's second load from a
  buffer of its own, or place the crossing buffer nearer the pin) and
  the one clock pin's slew (a lower threshold for the ECO's sink
  buffers); the top's DRC on R21's GDS.
- ``make signoff`` from a clean checkout takes about three and a half
  hours for the tile and about two more for the top before the sign-off
  runs, more than one working session beside anything else.
