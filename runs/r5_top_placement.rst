=====================================
R4 and R5: top placement
=====================================

The top was placed with the tile's abstract and Liberty views written from
the placed tile (``make top-place``). The first floorplan (R4) left the
placer free, and it put the fetch capture registers in the spine and the
drain stage under row 2. The worst slack was -0.857 ns, and the congestion
estimate overflowed in 19,642 gcells.

For R5 the fetch capture, drain write stage and output queue, vertex input
and register port were fixed in regions next to their macros, and the
centre gaps of rows 1 and 2 were blocked to cells so that they carry only
wires. The reports gave the lines below.

::

   wns max -0.027
   tns max -0.027
   [WARNING GRT-0115] Global routing finished with congestion.

The worst path is ``scan_en`` to the tiles' scan-enable pins, timed at the
core clock in ``func``, where scan enable is left free. Every functional path
has positive slack.

======================  ==========  ==========
Figure                  R4          R5
======================  ==========  ==========
WNS (ns)                -0.857      -0.027
Overflowing gcells      19,642      5,374
Utilization (end)       --          49.4%
======================  ==========  ==========

The worst slack by stage of the constant path and by unit, found by
endpoint groups on the placed database, is listed in the table below. The
constant capture registers take the SRAM's clock-to-output of about 5.3 ns
and keep 0.66 ns.

=============================  =========  ================
Endpoints                      Count      Worst slack (ns)
=============================  =========  ================
A, arbiter state               184        0.131
A, constant macro pins         36         0.324
R, constant capture            194        0.660
B, tile ``load_`` inputs       416        2.059
Fetch macro pins               36         2.866
Fetch capture                  356        1.002
Tile ``fetch_`` inputs         576        4.505
Feeder                         73         1.972
Drain                          590        0.767
Vertex input                   261        0.522
Register port, core side       261        0.151
Register port, front end       75         6.372
=============================  =========  ================

About 4,100 of the overflowing gcells are nets that cross rows 1 and 2
straight over the SRAMs, where Metal2 and Metal4 are blocked and Metal5 runs
east to west only, instead of through the centre gaps. About 480 are
horizontal overflow in the spine. This is open and must be cleared before
routing. One shared store write bus would take 64 nets out of row 2. The
congestion map is ``images/vsp_top_congestion.png``.
