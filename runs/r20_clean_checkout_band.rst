================================================================
R20: the tile from a clean checkout; the band at column y's edge
================================================================

R20 builds the tile again from a clean checkout of commit 2fb8f5b, the
flow of R19's landing, with ``make signoff THREADS=4 ROUTE_THREADS=10``
in an empty build folder, to see whether ``make`` repeats R18's and R19's
figures, and looks for the cause of the markers that R19's second pass
left in one strip. No RTL changed.

1. The tile from a clean checkout
=================================

Synthesis to global route took 11 minutes (15:26 to 15:37) and repeated
R18's figures: the global route read -0.660 ns (TNS -11.045, 30
endpoints) at the slow corner, hold met, no overflow. The detailed
route's first pass (ten threads, 74 minutes) repeated R18's markers after
every iteration:

::

   27285 14712 14626 6760 4612 3599 3158 2912 2587 2300 1535 1128 919 795 644

The second pass did not repeat R19's. Stepped in the session that had run
the first pass, its checking step found 1,288 markers, twice the 644 that
the first pass had reported, and the schedule then took another course
(1,235 markers after iteration 15 and 1,130 after 16, against R19's 591
and 486). R19's second pass had started in a session of its own from the
first pass's database (``ROUTE_RESUME=1``). The stage now always runs the
second pass so: after a first pass that ends with markers it saves the
database and starts the second pass in a new OpenROAD session
(``flow/scripts/detail_route.tcl``, commit 487ee54). A trial with a first
pass of one iteration showed the new session start, load the first
pass's database and find its markers, and showed that a fault in the new
session fails the stage.

The second pass was stopped and run again from the clean run's first
pass (``make tile-route ROUTE_RESUME=1``, ten threads, 17:04 to 19:06).
It repeated R19's markers after every iteration, from 644 found to 66
after iteration 40, and left 49 antenna nets, as R19:

::

   iteration  15   16    17   18   19   20   21   22   23   24   25   26   27
   markers   591  486  1139  585  375  269  225  187  186  154  154  145  134
   iteration  28   29   30   31   32   33   34   35   36   37   38   39   40
   markers   119  116  116  116  114  114   97   95   91   88   88   67   66

It took 2 hours 2 minutes on ten threads, against R19's 3 hours 45
minutes on twelve, which shared the machine with other runs.

2. Where the markers lie
========================

Of the first pass's 644 markers, 482 are shorts (318 on Metal2, 87 on
Metal3, 77 on Metal4). In the strip from x 300 to 350 um and y 350 to
650 um they lie in a band from x 310 to 326 um (about 270 of them), at
column y's east edge (column ``s`` starts at x 332.16 um), beside a VSS
strap on Metal4 at x 312.64 to 314.24 um; in y they gather at 400, 460,
490 to 510 and 600 to 620 um. The global route of R20's clean run (an
own OpenROAD script, not committed, that counts cells, pins and guides by
box):

======================  ========  =======  ===========  ======  ======  ======  =============
Box (x in um,           Cell      Pins a   Guides       Guides  Guides  Nets    Nets passing
y 350 to 650)           density   100 um2  Metal2       Metal3  Metal4  with    through
                                                                        a pin
======================  ========  =======  ===========  ======  ======  ======  =============
250 to 300              0.93      16.5     2,468        1,628   379     1,102   113
300 to 350 (the strip)  0.57      19.8     3,219        2,411   615     1,278   233
350 to 400              0.69      18.3     2,953        2,041   540     1,208   222
400 to 450              0.71      20.1     2,689        1,964   436     1,231   126
600 to 650              0.72      18.4     2,423        1,444   328     1,002   142
100 to 150              0.71      15.8     2,383        1,343   336     1,039   72
whole tile              0.63      13.9     --           --      --      --      --
======================  ========  =======  ===========  ======  ======  ======  =============

The band from x 308 to 328 um and y 380 to 640 um holds cells at 72%
density (the strip as a whole 57%). Of the strip's 953 logic gates, 530
feed the scalar unit's base registers (``u_scalar.m2_base``) within
twelve levels, and 101 to 112 each the vector unit's ``e2_carry``,
``e2_sum``, ``e1_product_shift`` and ``e1_product_top``: the base tables'
gates and component y's adders meet there.

3. Trials against the band
==========================

Each trial ran from the clean run's databases (four threads to the global
route) and was judged at the global route by the table's counts:

========================================  ===============================================
Trial                                     Result
========================================  ===============================================
Padding of the tables' cones at three     the legalizer moved cells up to 142 um (85
sites (two stand)                         without the change); the
                                          first global route read -6.340 ns, -2.539
                                          after repair, and the repair round's route
                                          overflowed 4 gcells: stopped
Route adjustment in the strip and the     the first global route overflowed 53 gcells
box at x 395 to 455, y 440 to 510:        on Metal3: stopped
Metal2 0.85, Metal3 0.25
As above, Metal2 0.8 only                 no overflow, -0.666 ns (TNS -12.055); the
                                          strip's Metal2 guides fell by 13%, but
                                          Metal3's rose by 45% and Metal4's doubled;
                                          first pass on five threads, stopped after
                                          iteration 7 for the next trial: 27668
                                          15122 14941 5695 4469 3434 3133 2703
                                          (R18: 2912 after iteration 7)
Partial blockage over the band, x 306     band density 0.45, its western neighbour
to 330, y 380 to 640 um, at most 45% in   0.80 (0.89); the strip's guides Metal2
the global placement                      2,805, Metal3 1,712, Metal4 378 (-13%,
                                          -29%, -39%); no overflow; -0.444 ns (TNS
                                          -7.133) against -0.660 (-11.045), hold met
========================================  ===============================================

The partial blockage is now part of the tile's flow (setting
``place_partial_blockages``, commit 1c1bdf1): the global placement sees
it and legalization does not. Its detailed route (ten threads, started
18:45) read after each iteration of the first pass:

::

   first pass  27152 13817 12736 5154 3908 2955 2403 1978 1560 1462
               1087 685 582 484 441
   R18         27285 14712 14626 6760 4612 3599 3158 2912 2587 2300
               1535 1128 919 795 644

The first pass ended with 441 markers, against 644. After iteration 10
(the router's report of that iteration, 1,087 markers against 1,535) the
strip from x 300 to 350 um and y 350 to 660 um held 57 of them, against
584; the densest 50 um squares are now in column ``s`` (x 350 to 400,
y 600 to 650 um: 139; x 400 to 450, y 500 to 600 um: 162) and in the
north band (x 250 to 300, y 1,150 to 1,200 um: 96).

The second pass started in a new session and found 439 markers, and was
still running when this record was written. After each iteration, against
R19's second pass from 644:

::

   iteration   15   16    17   18   19   20
   band       409  405  1107  492  399  314
   R19        591  486  1139  585  375  269

By iteration 20 the trial's tile held more markers than R19's, so the
blockage's lead of the first pass had not held through the second pass's
first six iterations. The trial's build folder had been copied
from the clean run's with its reports, and the new session took the
clean run's first-pass report (644 markers) for the trial's own, which
only its message shows: the second pass counts the markers of its own
database. A first pass now deletes an earlier run's first-pass report
before it starts.

4. What follows
===============

- Tile: the band's blockage took a third of the first pass's markers
  away and moved the densest squares into column ``s`` and the north
  band. Its second pass decides whether the route can end clean; the
  ECO, finishing stage, views and sign-off follow it.
- ``make signoff`` from a clean checkout: the tile's flow to its routed
  database now repeats R18's and R19's figures, in 3 hours 27 minutes on
  ten threads; the top was not built in R20, so the whole target still
  has not run from a clean checkout to its end.
- Top: unchanged from R19 (scan-enable input -0.010 ns, one register pair
  at 0.360 ns, DRC not run).
