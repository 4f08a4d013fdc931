========================================================
R12: tile's detailed route with padded AOI and OAI cells
========================================================

Run R10 padded the ``sg13g2_a21oi_1`` and ``sg13g2_o21ai_1`` cells against
the Metal2 stall of R8, but its detailed route had to be left after two
iterations. R12 repeats it in the shared build folder, from synthesis, with
the flow of commit 6b49c8b (``make tile-route``, 8 threads up to the global
route and 10 for the detailed route). The commits after it change only the
top's settings; the tile's stages give the same result with them.

Up to the global route the run repeated R10 exactly, as shown by the lines
below.

::

   global route: 0 overflowing gcells
   grt, global-route parasitics
   slow     setup      -0.003     -0.003
   slow     hold        0.203      0.000
   fast     hold        0.050      0.000
   failing endpoints: setup 1, hold 0
   grt_antennas, global-route parasitics
   slow     setup      -0.004     -0.008
   fast     hold        0.050      0.000
   failing endpoints: setup 2, hold 0
   limit violations: slew 0, capacitance 0, fanout 6

The six fanout misses are nets that a diode took to nine loads. The
detailed route read the counts below after each iteration.

::

   [INFO DRT-0199]   Number of violations = 38334.
   [INFO DRT-0199]   Number of violations = 25724.
   [INFO DRT-0199]   Number of violations = 25127.
   [INFO DRT-0199]   Number of violations = 9629.
   [INFO DRT-0199]   Number of violations = 6792.
   [INFO DRT-0199]   Number of violations = 5246.
   [INFO DRT-0199]   Number of violations = 4674.
   [INFO DRT-0199]   Number of violations = 4121.
   [INFO DRT-0199]   Number of violations = 3953.
   [INFO DRT-0199]   Number of violations = 3662.
   [INFO DRT-0199]   Number of violations = 2771.
   [INFO DRT-0199]   Number of violations = 2327.
   [INFO DRT-0199]   Number of violations = 1986.
   [INFO DRT-0199]   Number of violations = 1607.
   [INFO DRT-0199]   Number of violations = 1585.
   [INFO DRT-0199]   Number of violations = 1482.
   [INFO DRT-0199]   Number of violations = 1420.
   [INFO DRT-0199]   Number of violations = 4314.
   [INFO DRT-0199]   Number of violations = 2282.
   [INFO DRT-0199]   Number of violations = 1489.
   [INFO DRT-0199]   Number of violations = 1193.
   [INFO DRT-0199]   Number of violations = 1011.

R8 read 2,600 markers after iteration 5 and 869 after iteration 10; R12
read 5,246 and 2,771. At iteration 17 the count rose to 4,314 for one
iteration, as the router widened its search, and it read 1,011 after
iteration 21. The padding therefore slowed the route down rather
than curing it. The router's report after iteration 10 places the markers
(2,102 shorts, 669 spacing) in the same squares as R8's: 646 in x 450 to
500 um, y 250 to 350 um, 777 in x 250 to 300 um, y 400 to 550 um, and
most of the rest in x 350 to 600 um, y 600 to 750 um, in the datapath
columns. The placed database gives the figures below for the two worst
squares.

=====================================  ==============  ==============  ==========
Figure                                 x 450-500,      x 230-280,      Whole tile
                                       y 250-350 um    y 400-550 um
=====================================  ==============  ==============  ==========
Standard cells                         382             463             44,781
Cell area over the square's area       0.62            0.79            0.67
Cell pins per um2                      0.404           0.336           0.236
=====================================  ==============  ==============  ==========

The first square is no fuller than the tile, but it holds 1.7 times the
tile's pins per unit of area: small gates with three or four pins each,
whose Metal2 access the one horizontal layer (Metal3) above cannot relieve.
The tile routes on Metal2 to Metal4 only, with 67.2% of its core filled at
the global route. Padding one fifth of the cells took area from the rest of
the column without lowering the pin density in these squares.

Iterations took 10 to 19 minutes each from the tenth on, with the top's
runs and the sign-off runs on the machine, so the route was still running
at iteration 22 of 30 when this pass was landed (1,011 markers after
iteration 21). Its first pass is written to ``9_route_first.odb`` when it
ends; the detailed-route stage can then take it up with ``ROUTE_RESUME=1``
(the flow of commit cc2c953), going to the ECO without antenna rounds if
markers are left.

The work session ended during iteration 23, which stopped the route with
903 markers after iteration 22 and no first-pass database written. R12
was not taken up again: run R14 changed the outline instead.

Not run in R12: the tile's ECO, fill, final database, GDS and views from a
routed database, and every sign-off check that reads them. The top of run
R13 was built on this run's global-route views.

The next step is to lower the pin density of the hot squares (a larger
tile outline, or spreading the small gates there in placement), judged by
the detailed router's first iterations, since the global route shows no
overflow there.
