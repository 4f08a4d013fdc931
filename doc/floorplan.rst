=====================================
Bayou-VSP floorplan
=====================================

1. Design
=========

The array is built in two levels. The shader tile ``vsp_tile`` is placed and
routed once and used four times as a hard block. The top ``vsp_top`` holds the
four tiles in a row along its south edge and the 12 SRAM macros in three rows
above them. A horizontal channel, the spine, separates the tiles from the
first macro row and carries the hub, the constant arbiter and the feeder.
Every SRAM sits in R0 with its pins on its south edge, so each macro row faces
the channel below it.

The tile routes on Metal1 to Metal4. The top routes signals up to Metal5 and
keeps TopMetal1 and TopMetal2 for its power grid. Metal1, Metal3 and Metal5
run east to west, Metal2 and Metal4 north to south. An SRAM blocks Metal1 to
Metal4 over its whole area, so a net that crosses a macro row from north to
south does so through a gap between macros, on Metal2 and Metal4.

All sizes are multiples of the cell site (0.48 um) in x and of the row
(3.78 um) in y, and the routing tracks follow the cells' own grid: 0.48 um in
x and 0.42 um in y on Metal1 to Metal5.

2. Tile
=======

2.1 Size
--------

The tile's width is fixed by the top, where one instruction macro (784.48 um)
sits over each tile and the tile row sets the die width (section 3.1). Its
height follows from the cell area at 58% utilization. The area is counted as
placement starts, with scan flip-flops in, the synthesis buffers removed and
the tie cells shared, as listed in the table below (synthesis of the complete
RTL with ``NUM_REGS`` = 8).

==========================================  ============  ==============
Item                                        Count         Area (um2)
==========================================  ============  ==============
Cells after synthesis                       47,804        610,924
Synthesis buffers, removed                  10,924        100,505
Cells without buffers                       36,880        510,419
Flip-flops (scan adds 14.52 um2 each)       4,538         65,870
Tie cells, up to eight loads each           937           6,800
Area at placement                                         583,100
==========================================  ============  ==============

From run R17 the scalar unit's tables are mapped bit by bit (section 2.7):
the synthesis gives 49,248 cells (622,792 um2), 38,798 of them and
525,716 um2 without its 10,450 buffers, 15,297 um2 more than above. The
outline below stays.

At 58% the core needs 1,005,300 um2. With a core width of 818.40 um (the die
less two sites at each side) that is 1,228.4 um, which the 326 rows of a
1,232.28 um core round to 57.8%. One row is left free at the south and north
edges.

That first outline filled 67.2% of its core at the global route, with the
port buffers, the clock tree and the repair buffers in, and its detailed
route stalled twice (runs R8 and R12) in the datapath columns, where small
gates with three or four pins each crowd Metal2 and the one horizontal
layer above them. The outline is therefore 40 rows (151.20 um) taller, so
that the same cells fill about 60% at the global route, and the placement
density target is 0.62 in place of 0.68. The extra rows go to the columns;
the control band keeps its depth. From run R16c the target is 0.58, four
points above the placed utilization (56%), so that global placement
spreads the tile almost evenly and packs the scalar unit's tables no
tighter than the rest (section 2.7).

Metal3 is the tile's only horizontal routing layer, and the swizzle and
operand buses cross every column on it. In run R21's routed tile the nets
that crossed column ``s`` used 85 to 98% of its Metal3 tracks in 25 um
windows over most of the column's height and in the north band, against
50% over the whole tile, and the route's last 91 markers lay in those
windows. The outline is therefore 80 rows (302.40 um) taller again, 448
rows in all, so that the same nets find about 22% more horizontal tracks.
The placed utilization falls to about 47%, and the density target to
0.51. The band and the columns grow in proportion. The sizes are listed in
the table below.

==================  ===================  =====================
Item                Die                  Core
==================  ===================  =====================
Width (um)          820.32               818.40
Height (um)         1,693.44             1,685.88
Area (um2)          1,389,163            1,379,724
==================  ===================  =====================

2.2 Bit slices
--------------

The datapath is laid out in five columns, from west to east ``x``, ``y``,
``s``, ``z`` and ``w``. Columns ``x``, ``y``, ``z`` and ``w`` hold that
component's register-file bits, operand registers and vec4 pipeline
registers. Column ``s`` holds the dot-product reduction and the scalar
function unit. A band along the north edge holds the sequencer, the
instruction queue, the constant buffer, decode, the destination pipe and the
port registers, next to the pins.

Each region is sized by its share of the cell area, taken from a synthesis
that keeps the hierarchy. The vec4 unit counts 90% to its lanes and 10% to
the reduction, and the operand stage 75% to the lanes. The shares and the
resulting sizes are listed in the table below.

==========  ===============================================  =======  ==================  ===========
Region      Units                                            Share    Size (um)           Flip-flops
==========  ===============================================  =======  ==================  ===========
Band        Sequencer, queue, constants, destination, ports  21.1%    818.40 x 260.82     1,884
x, y, z, w  Register file, operands, vec4 pipeline, each     16.0%    165.60 x 971.46     593 each
s           Scalar unit, reduction, scalar operand           15.0%    156.00 x 971.46     282
==========  ===============================================  =======  ==================  ===========

The columns span x = 0.96 to 166.56, 332.16, 488.16, 653.76 and 819.36 um.
The shares put the band's south edge at y = 975.24 um (69 rows). At that
depth the band filled to 85% once the clock tree and hold buffers were in,
and its routes detoured by up to 1.8 ns (run R7), so the band is 96 rows
deep. In the outline of run R14 it started at y = 1,024.38 um. In the
present outline it is 117 rows deep and starts at y = 1,247.40 um, and the
columns end there.

Flip-flops are assigned to a region by name. Names in the register file carry
the component, names of vec4 pipeline arrays carry the lane as their first
index, and 96-bit vectors hold component k in bits 24k+23 to 24k. A first
global placement shows where each flip-flop wants to sit. Each region's
flip-flops are then moved into the region with their order kept, put on legal
sites, filling at most 45% of each 40 um window of a row within the region,
and fixed. With the whole row as the unit (runs up to R14), the constant
hub's 72 flip-flops filled the band's north-east corner beside the hub's
pins, and with the port buffers and hold buffers around them that corner
held 503 of R14's 2,475 route markers.
The rest of the logic is placed around them. In the placed tile of run R8,
40% of the band's row length goes to flip-flops, 26% in a lane column and
13% in ``s``.

2.3 Pins
--------

Every signal pin is on the north edge, on Metal2, at least two tracks apart.
Each port but the clock has a buffer of its own beside its pin, inserted
ahead of the first repair at both levels, so that the outside sees one
known load or driver.
The pins are grouped by interface in the order listed in the table below,
which follows the top. The fetch group lies under the tile's opening in macro
row 1, and the hub group faces the centre of the spine. Tiles 2 and 3 are
mirrored at the top, so the same order serves all four.

==========  ===================================================  =====  ===============
Group       Ports                                                Pins   x range (um)
==========  ===================================================  =====  ===============
Fetch       ``fetch_*``                                          144    30 to 230
Control     ``clk``, ``rst_n``, ``scan_en``, ``scan_in``,        11     380 to 460
            ``scan_out``
Hub         ``load_*``, ``const_*``, ``ctl_*``, ``drain_*``       242    540 to 810
==========  ===================================================  =====  ===============

2.4 Power grid
--------------

Metal1 rails (0.44 um) follow the rows, and Metal4 straps carry them north to
south. The straps are 1.60 um wide, VDD and VSS 25.2 um apart, one pair every
50.4 um, and they are the tile's supply pins. They take about 9% of the
Metal4 tracks. The top feeds them over their whole length from Metal5, so the
drop within the tile is that along the rails between straps. A vectorless
estimate of the placed tile gives 113 mW (typical corner, 10% input
activity), and a rail of 0.30 ohm/um between straps 50.4 um apart then drops
less than 0.1 mV, against 12 mV (1.0%).

2.5 Port budgets
----------------

Every tile port is a flip-flop at both ends, so each path between the levels
is one cycle of wire at the top. The longest are the ``load_`` buses from the
hub at the centre of the spine to the outer tiles, about 1.7 mm. The share of
the 7.5 ns cycle outside the tile is made up as listed in the table below,
for the slow corner.

=============================================  ==========
Part of the path outside the tile              Time (ns)
=============================================  ==========
Clock to output of the hub flip-flop           0.45
1.7 mm on Metal3 and Metal5, four repeaters    1.00
Clock skew between the levels                  0.50
5% derate on the above                         0.10
Total                                          2.05
=============================================  ==========

An input delay of 5.0 ns therefore leaves the top about 3 ns for detours and
hold buffers, and the tile 2.28 ns (after 0.22 ns of uncertainty) from pin to
register. Outputs are treated alike. Reset and scan enable reach every
flip-flop of the tile, so they get a larger share inside. The top drives the
reset from its synchronizer and gives scan enable 1.0 ns at its own pin, so
that both reach every tile within 2.5 ns. The budgets are listed in the table
below, against the mean clock arrival at the tile's registers.

=================================  ===========  ===========  ==========
Ports                              Max (ns)     Min (ns)     Inside
=================================  ===========  ===========  ==========
Data inputs                        5.0          0.0          2.28
Data outputs                       5.0          0.0          2.28
``rst_n``, ``scan_en``             2.5          0.0          4.78
=================================  ===========  ===========  ==========

2.6 Clock tree
--------------

The tree is built from the ``clk`` pin once the tile is placed. Its sinks are
the 4,538 flip-flops and the 62 clock gates (``vsp_clock_gate``, each one
``sg13g2_slgcp_1``), and every gate drives a tree of its own behind it.
Liberty limits each net to a fanout of 8, the clock included, so a leaf
cluster holds at most eight sinks. The tree's nets keep the default width and
spacing, because the global router drops wider rules one net at a time on
overflow and starts its iterations again after each. The settings are listed
in the table below.

================================  ===============================
Setting                           Value
================================  ===============================
Leaf cluster                      8 sinks, 60 um across
Buffer distance                   100 um
Buffers                           ``sg13g2_buf_4``, ``sg13g2_buf_8``
Root buffer                       ``sg13g2_buf_16``
Hold margin in repair             0.05 ns
================================  ===============================

Once the tree is built the constraints are read again, so that the port
budgets of section 2.5 count from the mean arrival at the registers. Timing
is then repaired at the slow and the fast corner together, setup before
hold, in two rounds that each end in legalization. The tree's cells are fixed
after their first legalization, so that the later rounds move none of them.

A clock gate is clocked about 0.6 ns ahead of the registers behind it, which
the gating check on its scan enable pays for. The fanout trees that repair
builds for ``scan_en`` and ``rst_n`` reach every flip-flop through seven
levels of ``sg13g2_buf_1``, and the gating check then failed by 1.2 ns. Every
buffer of these two trees is therefore raised to ``sg13g2_buf_4`` after the
clock tree is built.

The tree of run R8 is listed in the table below, with the clock arrival at
the 4,538 flip-flops on placement parasitics.

================================  ===========  ===========
Figure                            Slow         Fast
================================  ===========  ===========
Tree buffers                      1,153
Clock gates                       62
Largest fanout                    8
Earliest arrival (ns)             2.130        0.980
Mean arrival (ns)                 2.425        1.103
Latest arrival (ns)               2.631        1.210
================================  ===========  ===========

2.7 Routing
-----------

Signals route on Metal2 to Metal4. Metal1 holds the rails and the cell pins,
so Metal3 is the only horizontal routing layer of the tile. The global route
after the clock tree needs about 163,000 gcell tracks on Metal3, which is
more than the 156,000 left when the usual adjustment of 0.5 is kept, so the
adjustments are lowered for routing as listed in the table below.

==========  ==========  ===============================
Layer       Direction   Global-route adjustment
==========  ==========  ===============================
Metal2      Vertical    0.60
Metal3      Horizontal  0.00
Metal4      Vertical    0.00
==========  ==========  ===============================

Metal2 also carries the access to every cell pin. Up to run R14 it kept
60% of its capacity (adjustment 0.40) and Metal4 85%, and the global route
filled 69% of Metal2's capacity against 36% of Metal4's; Metal2 then held
1,566 of the 2,475 markers left by R14's detailed route. A global route of
R14's clock-tree database with 0.60 on Metal2 and none on Metal4 moved 37%
of the Metal2 wiring to Metal4, without overflow and with 0.3% more wire,
and run R15 routes with these values.

On the global route's parasitics the tile first loses about 1.2 ns of setup
on the paths between the slice columns. Slew and capacitance are repaired,
and then setup and hold in two rounds. Each round ends in legalization and
an incremental global route. Legalizing the first round's buffers moves cells
by up to 57 um and costs about 0.2 ns again, and the second round repairs
what that cost. The stage stops on any overflow. Detailed routing is started
only when setup is also within 0.1 ns and hold is met at both corners. With
these settings the detailed route stalled at about 340 markers, mostly
shorts on Metal2 between abutting ``sg13g2_a21oi_1`` and ``sg13g2_o21ai_1``
cells in a few squares where the cell pins crowd (run R8). Padding those
cells with one free site each (runs R10 and R12) slowed the route instead:
1,011 markers were left after 21 iterations, in the same squares, which
held 1.7 times the tile's pins per unit of area. The padding was therefore
dropped, and the outline was made taller (section 2.1, run R14). In
R14, 918 of the 2,475 markers left lay in one square at the east edge of
column ``s`` (x 450 to 500 um, y 300 to 400 um), which held about 50 small
gates in 625 um2 at 58% utilization, all in the fan-in of the scalar
unit's base and step registers: the unit's tables in gates, about 1,640
cells. From run R15 those cells alone get two free sites on each side in
legalization (global placement does not see padding); on R14's global
placement that brings the densest 25 um squares from about 50 of them to
about 38. In R15 the densest square held 40 at 52% utilization, yet 852 of
the 939 markers left after the detailed route's iteration 14 still lay
among the tables' gates (x 400 to 500 um, y 150 to 350 um), so the padding
does not suffice. Wider padding spreads them but moves them far: with six
sites (run R16) legalization moved gates by up to 208 um, the first global
route read -7.721 ns, and an incremental route overflowed one Metal3 gcell
among them. A fence region did not hold them in global placement, and a
partial placement blockage over them moved the cluster, as dense, to its
edge (trials listed in the R16 record). From run R16c the padding stays at
two sites, global placement's density target is 0.58 (section 2.1), and
Metal3 keeps all of its tracks; that global route met setup within
0.021 ns and hold, without overflow in any of its routes. A global
route with 0.5 on Metal2 and 0.15 on Metal3 in the taller outline ran
congested in its incremental routes after each repair round, whose detours
took setup from +0.05 ns to -0.80 ns, so the adjustments above stay.
R16c's detailed route still kept 2,509 markers after iteration 10, 2,220 of
them in x 450 to 500 um, where the global route's guides held 2.6 times
the Metal3 demand of a comparable box on the tables' own nets of 50 to
200 um: the mapper had shared the tables' terms among all their output
bits. From run R17 each bit of each table is a module of its own
(``vsp_scalar_table_bit``), mapped apart and flattened after mapping
(section 2.1), which costs about 15,000 um2 of cells
and spreads the guides: no 50 by 100 um box holds more than 1,058 Metal3
guides, against R16c's 1,486, and the detailed route read 1,090 markers
after iteration 10 and 651 after iteration 14, against R16c's 2,509 and
2,128. Those left lie in two places: 392 in the north band (x 250 to
400 um, y 1,000 to 1,200 um), on the instruction queue's entry words and
the decode they feed to the sequencer's issue registers, and 252 in
column ``s`` (x 300 to 360 um, y 440 to 700 um), on the logic of the
tables' base bits and of the vector unit's exponent and alignment
registers of component ``y`` beside them.
A detailed route ends at its 14th iteration at the latest, with its markers
reported, and the database of its first pass is kept before the antenna
rounds. A first pass that ends with markers gets no antenna round, since
each round would spend the iterations again on the same markers; its
antenna misses are reported. ``ROUTE_RESUME=1`` takes the first pass from
the kept database of an earlier run on the same global route.

Before extraction, wires are estimated from the platform's resistance and
capacitance per layer, with two capacitances fitted to the kit's
extraction and every value scaled by the corner's factor below. The fit is
by least squares of each net's extracted wire capacitance against its
routed length on each layer, over the nets longer than 50 um of run R14's
routed databases, as listed in the table below. Metal5 carries the top's
buses over the tiles, and its estimate of less than half the extracted
value is why the top's long nets read up to four times their global-route
capacitance once extracted. With the fitted values and the corner factor,
a global route of R14's tile read -0.762 ns of setup where the extraction
of its detailed route read -0.625 ns; with the platform's values it read
-0.126 ns.

==========  ====================  ====================  ====================
Layer       Platform (fF/um)      Fitted, tile          Fitted, top
==========  ====================  ====================  ====================
Metal2      0.169                 0.164                 0.139
Metal3      0.183                 0.207                 0.211
Metal4      0.166                 0.164                 0.166
Metal5      0.086                 --                    0.218
==========  ====================  ====================  ====================

The estimate keeps the platform's values for Metal2 and Metal4 and takes
0.209 fF/um for Metal3 and 0.218 fF/um for Metal5. The fit leaves a median
error of 10% on a net.

The kit has one set of extraction rules, at nominal RC, while sign-off
times the slow corner at maximum RC and the fast one at minimum RC, about
11% either side. The ECO and finishing stages and the timing views
therefore scale the nominal extraction by 1.12 for the slow corner and by
0.88 for the fast one (adjust_rc on resistance and both capacitances), and
read one SPEF a corner. In run R13 the top's ECO, timed at nominal RC, met
setup by 0.006 ns where sign-off read -0.384 ns.

After detailed routing the tile is extracted and timed at both corners. Any
negative slack is repaired on the extracted parasitics in an ECO stage,
which changes as few nets as it can: setup by sizing and pin swaps only,
hold by delay buffers. Extraction runs in a session of its own, since it
rewrites wires that the detailed router then cannot read (DRT-1010). Nets
that the repair changes are estimated from their placement. Only new and
resized cells move in its legalization, and every net whose pins changed or
moved loses its wires and is routed again, first by an incremental global
route and then by the detailed router. The antenna rounds after it run in a
session of their own, since the router refuses the guides of the
incremental global route over a routed database (DRT-0352). After a route
that kept markers, the ECO's detailed route ends at its fifth iteration and
makes no antenna round. With nothing to repair the stage passes the routed
database on unchanged.

At the top the ECO stage ends with two rounds. The first puts a diode beside
each gate that comes within 5% of the antenna limit (section 3.10), and
routes the diodes' nets again. The second is a hold round. The ECO's
detailed route and antenna rounds, and the first round's route, can lay
nets that the repair left alone again, so their timing changes after the
repair. The ECO's database is therefore extracted once more, and if an
endpoint misses hold at either corner, hold is repaired with delay buffers
to the usual margin, and only the nets of new or resized cells are routed
again. In run R25 the hold round added 2 buffers and routed 4 nets, and
hold at the fast corner went from -0.033 to +0.050 ns; in run R26 no
endpoint missed hold (+0.021 ns at fast) and it changed nothing.

These rules come from the top's routed database (run R13), on which the
ECO stopped or went wrong five times: the repair's buffering, buffer
removal and gate cloning stopped on guides that predate the route's
antenna diodes (RSZ-0074, GRT-0703), and the nets that ``repair_design``
buffered for slew and capacitance were routed again with detours of up to
ten times their length (-3.527 ns). Slew and capacitance misses after the
route are therefore not repaired in the ECO, and stand as misses. The
repair settings are listed in the table below.

==========================================  ===============================
Setting                                     Value
==========================================  ===============================
Repair rounds at global route               2
Setup margin, global route and ECO          0.05 ns
Hold margin, every stage                    0.05 ns
Antenna diode                               ``sg13g2_antennanp``
Antenna rounds after each detailed route    up to 3
Fill cells                                  ``sg13g2_fill_1``, ``sg13g2_fill_2``
==========================================  ===============================

Antennas are repaired with diodes after the global route, and again after
each detailed route. Each antenna round costs another pass of the detailed
router. Only plain fill cells fill the rows, since the decap cells break M1.b
beside routed wires. The GDS is streamed by KLayout from the DEF with the
platform's layer map, and every LEF is named by its full path so that no via
is lost. The stream also writes a picture of the routed layout.

The abstract and the timing models for the top are written from the routed
tile, on its extracted parasitics, with one corner loaded in each session.
The abstract's obstruction on each of Metal1 to Metal4 covers the whole
outline. Each signal pin of the abstract carries antenna values, as the
kit's SRAM abstracts do: the block's own wire and vias on the pin's net by
layer (``ANTENNAPARTIALMETALAREA``) and, on an input, the smallest gate on
that net (``ANTENNAGATEAREA``), since the block's route may join its other
gates only on a higher metal. No pin carries a diffusion area, since a
driver or diode inside may likewise join the pin only on a higher metal.
The top's abstract is written the same way, with the tiles' and SRAMs' own
metal added from their abstracts. The bounding box of the routed shapes, which the abstract writer
gives, moved by 0.6 um between the clock-tree and the routed stage of run
R14, and the top must be laid out on the abstract that it is signed off
with.
With several corners loaded the fast model takes the slow corner's delays,
which would hide hold misses at the top. The clock port has no driving cell
in these sessions, since its delay would be counted into every arc of the
model.

3. Top
======

3.1 Die and rows
----------------

The die is as wide as the tile row: four tiles of 820.32 um with channels of
29.76 um, 3,370.56 um in all. The rows from south to north are listed in the
table below. Macro rows start on a cell-row boundary, so that the channels
keep whole rows.

=================  ===============  ============  ============================================
Row                y (um)           Height (um)   Contents
=================  ===============  ============  ============================================
Tiles              0 to 1,693.44    1,693.44      ``u_tile0`` to ``u_tile3``
Spine              to 1,950.48      257.04        Hub, constant arbiter and capture, feeder
Row 1              to 2,069.26      118.78        Constant store, four 256x48 macros
Channel 2          to 2,162.16      92.90         Vertex input, drain
Row 2              to 2,280.94      118.78        Input and output buffers, four 256x48 macros
Channel 3          to 2,373.84      92.90         Fetch capture, register port
Row 3              to 2,492.62      118.78        Instruction banks, four 256x64 macros
=================  ===============  ============  ============================================

The instruction banks take the north row because they fill it but for
232.64 um. In the middle row every net between the register port or the
north edge and the spine had to pass that one gap, and the placed design
put 709 nets across it. In the north row only the north edge's pins cross
them. The buffer row in the middle leaves 984 um free for gaps.

Channel 3 carries the nets along the fetch banks that channel 2 carried
before (section 3.4), so it is as tall as channel 2, six rows more than the
first floorplan. Every row above the tiles moved north by 151.20 um when the tile
outline grew in run R14, and by 302.40 um more in run R22 (section 2.1).
In run R23 they moved north by another 75.60 um, one TopMetal2 strap pitch,
which makes the spine 257.04 um tall (sections 3.4 and 3.10). Their order
and gaps are unchanged. The die is 3,370.56 by 2,492.62 um (8.40 mm2), and
the core is the die up to the last whole row (2,491.02 um).

3.2 Macros
----------

The macros are placed as listed in the table below, by lower-left corner.

==============================================  ==========  ==========  ======
Instance                                        x (um)      y (um)      Orient
==============================================  ==========  ==========  ======
``u_tile0``                                     0.00        0.00        R0
``u_tile1``                                     850.08      0.00        R0
``u_tile2``                                     1,700.16    0.00        MY
``u_tile3``                                     2,550.24    0.00        MY
``u_const_store.g_bank[0].u_low``               319.52      1,950.48    R0
``u_const_store.g_bank[1].u_low``               992.80      1,950.48    R0
``u_const_store.g_bank[0].u_high``              1,781.28    1,950.48    R0
``u_const_store.g_bank[1].u_high``              2,454.56    1,950.48    R0
``u_vertex_in.u_buffer_low``                    159.84      2,162.16    R0
``u_vertex_in.u_buffer_high``                   916.16      2,162.16    R0
``u_drain.u_buffer_low``                        1,857.92    2,162.16    R0
``u_drain.u_buffer_high``                       2,614.24    2,162.16    R0
``u_fetch_a.u_bank_even``                       0.00        2,373.84    R0
``u_fetch_a.u_bank_odd``                        786.88      2,373.84    R0
``u_fetch_b.u_bank_even``                       1,799.20    2,373.84    R0
``u_fetch_b.u_bank_odd``                        2,586.08    2,373.84    R0
==============================================  ==========  ==========  ======

Both low halves of the constant store sit west of the centre and both high
halves east of it, so each half of the write data runs to one side only. The
instruction banks of a copy sit over its two tiles. Row 2 is symmetric about
the die's centre. The input buffers take its west half and the output
buffers its east half, and its four outer gaps lie over the openings of
row 1 that the fetch buses use.

3.3 Nets through the macro rows
-------------------------------

The buses that leave the spine northward, or run between channels, are listed
in the table below with their nets. The hub side of each tile (``const_``,
``load_``, ``drain_`` and ``ctl_``, 242 nets) stays in the spine.

==========================  ========================================  ======  ==================================
Bus                         Between                                   Nets    Crosses
==========================  ========================================  ======  ==================================
Fetch, each tile            Tile and its fetch copy                   144     Rows 2 and 1, the tile's gaps
Fetch seen, each tile       Fetch copy and constant arbiter           4       Rows 2 and 1, with the fetch bus
Instruction write           Register port and instruction banks       74      None (channel 3)
Constant write              Register port and constant store          106     Rows 2 and 1, centre
Preload                     Input buffer and hub, with the feeder's   109     Row 1, centre
                            13 handshake nets
Drain                       Drain register and output buffer          105     Row 1, centre
Control                     Register port, drain queue, feeder,       64      Rows 2 and 1, centre
                            tiles, reset and scan enable
North edge                  Register, clock and test pins             97      Row 3, centre
==========================  ========================================  ======  ==================================

Each tile's instruction pairs come down through the gaps nearest it: tile 0
and tile 3 through the ends of rows 2 and 1, tiles 1 and 2 through gaps 1
and 3 of both rows. Row 2's centre carries 106 + 64 = 170 nets, and row 1's
centre 106 + 109 + 105 + 64 = 384.

Each gap is sized so that its nets take at most half of its Metal2 and
Metal4 tracks. The gaps are listed in the table below.

======  ============  =========================  ===========  ========  =====  ======
Row     Gap           x (um)                     Width (um)   Tracks    Nets   Use
======  ============  =========================  ===========  ========  =====  ======
1       West          0 to 319.52                319.52       1,330     148    11%
1       Gap 1         916.00 to 992.80           76.80        320       148    46%
1       Centre        1,589.28 to 1,781.28       192.00       800       384    48%
1       Gap 3         2,377.76 to 2,454.56       76.80        320       148    46%
1       East          3,051.04 to 3,370.56       319.52       1,330     148    11%
2       West          0 to 159.84                159.84       666       148    22%
2       Gap 1         756.32 to 916.16           159.84       666       148    22%
2       Centre        1,512.64 to 1,857.92       345.28       1,438     170    12%
2       Gap 3         2,454.40 to 2,614.24       159.84       666       148    22%
2       East          3,210.72 to 3,370.56       159.84       666       148    22%
3       Centre        1,571.36 to 1,799.20       227.84       948       97     10%
======  ============  =========================  ===========  ========  =====  ======

The global router searches for a net's route only near its bounding box.
Placement and repair put some cells across a row from the pins that they
serve, and a net whose pins lie on both sides of a row with a box that
misses every gap is then routed straight over the macros, where no vertical
track exists. After repair and legalization each such net gets an
``sg13g2_buf_4`` at the mouth of the nearest gap, on its driver's side,
which drives the pins beyond the row. A tie net gets a tie cell of its own
beyond the row instead. For row 2 the centre gap is narrowed to the part
over row 1's centre gap, so that one buffer serves both rows. Placement
needed 450 such buffers, the clock tree stage 11 and the repair after the
global route 15.

3.4 Spine and channels
----------------------

The spine's busiest cut is at the west end of tile 1's hub pins (x = 1,390 um)
and its mirror image in the east. The nets across it are listed in the table
below. They must take at most 55% of the spine's Metal3 and Metal5 tracks.

====================================================  ======
Nets across the cut                                   Nets
====================================================  ======
Hub side of tile 0                                    242
Write data, low half of the constant store            48
Write address and enable                              10
Read data of the west low macro, and 67% of the next  80
Row address and read enable, two macros               18
Clock, reset, scan enable and tile 0 scan chains      11
Total                                                 409
====================================================  ======

At 257.04 um the spine has 612 tracks on each layer, and the cut takes 33% of
them. The margin allows for the via stacks under the TopMetal1 straps, and
for the nets that run along the spine between the hub's own cells and the
tiles' pins: at 181.44 um (432 tracks, 47% for the cut) the global route
of run R22 gave most of the spine's gcells 16 to 20 nets on Metal3, which
has 17 tracks a gcell (counted from the route guides, which overstate a
little), and its detailed route stalled (section 3.10).

Channel 3 carries nets along its length between the two banks of a fetch
copy: the even and odd data on their way to the far tile (64 each), the
instruction write (74), both tiles' requests (24) and the bank address (11),
237 nets. At 92.90 um the channel has 442 Metal3 and Metal5 tracks, and
these take 54%. Channel 2 carries at most 131 nets along its length
(preload, handshakes and draw settings in the west, drain and output state
in the east), 30% of its 442 tracks.

3.5 Register regions
--------------------

The placer knows nothing of the rows' gaps, and left to itself it puts
registers in the spine or across a row from the macro pins that they serve,
so that their buses cross the macros where no vertical track exists. The
registers that serve macro pins are therefore fixed in regions, in the same
way as the tile's bit slices (section 2.2), and the logic is placed around
them. The regions are listed in the table below.

==========  ==============================  ================================  =====================================
Region      x (um)                          y (um)                            Registers
==========  ==============================  ================================  =====================================
Input       0 to 1,150.00                   2,069.26 to 2,162.16 (channel 2)  ``u_vertex_in``
Preload     1,150.00 to 1,512.64            2,069.26 to 2,162.16 (channel 2)  ``u_vertex_in.read_data``
Centre      1,512.64 to 1,857.92            2,069.26 to 2,162.16 (channel 2)  ``u_drain`` write stage
Output      1,857.92 to 3,370.56            2,069.26 to 2,162.16 (channel 2)  ``u_drain`` output queue and stage
Fetch A     0 to 1,300.00                   2,280.94 to 2,373.84 (channel 3)  ``u_fetch_a``
Port        1,300.00 to 2,070.56            2,280.94 to 2,373.84 (channel 3)  ``u_reg_front``, ``u_reg_core``
Fetch B     2,070.56 to 3,370.56            2,280.94 to 2,373.84 (channel 3)  ``u_fetch_b``
==========  ==============================  ================================  =====================================

The preload capture sits next to the centre gaps, where its bus leaves for
the hub. The drain's output stage (``output_``, ``vout_``, the queue and the
read side) sits with the output queue at the output buffer and the
``vout_`` pins. The centre gaps of all three rows are kept free of cells by
placement blockages, so that all their tracks serve the buses of section 3.3,
but for the top 59 um of row 3's gap (y 2,433.00 to 2,492.62 um, about 15
rows), which holds the buffers of the north edge's pins. With the whole gap
blocked (up to run R15) the legalizer put those buffers below the row in the
gap's south-west corner, 77 of them in one 50 um square, and the detailed
route of R15b stalled there (section 3.10).
The hub, the constant arbiter and capture and the feeder are left free, and
settle in the spine.

3.6 Pins
--------

The top's pins are listed in the table below. Vertex ports sit at the height
of channel 2, beside the buffers that they feed. The north edge's pins lie
over the centre gap of row 3, with the clock at the centre of the edge.

================================================  ======  ===========  ====================
Ports                                             Edge    Layers       Range (um)
================================================  ======  ===========  ====================
``vin_*``                                         West    M3, M5       y 2,073.60 to 2,156.60
``vout_*``                                        East    M3, M5       y 2,073.60 to 2,156.60
``reg_*``, ``pclk``, ``prst_n``                   North   M2, M4       x 1,576 to 1,675
``clk``                                           North   M4           x 1,685.28
``rst_n``, ``scan_*``, ``test_mode``              North   M2, M4       x 1,695 to 1,795
================================================  ======  ===========  ====================

3.7 Power grid
--------------

The standard cells have Metal1 rails joined to TopMetal1 straps, and TopMetal1
and TopMetal2 straps form the top's grid: 2.20 um wide, one VDD and VSS pair
every 75.6 um on each layer. Each SRAM has Metal5 straps across its upright
Metal4 supply pins (2.00 um, a pair every 20 um), with ``VDD!`` and
``VDDARRAY!`` on VDD and ``VSS!`` on VSS. Each tile has Metal5 straps across
its Metal4 straps (2.00 um, a pair every 40 um), which take about 13% of the
Metal5 tracks over the tiles. The Metal5 straps join TopMetal1 above them. The
drop budget at the top is 2.0%.

Rows are cut 2.0 um beside each macro and 4.0 um above and below it. The
first row above a macro row starts 2.18 um over the macros' top edge, too
close for the rail's via stack to TopMetal1, so its VSS rail had no via over
the macros and was fed only from the gaps, up to 600 um away. The own drop
estimate on run R11's global route read 2.72% on VSS there (32 cells in
the row above row 1's west half), against 0.77% on VDD. The larger halo
removes that row above each macro row.

3.8 Utilization
---------------

Utilization at the top counts its standard cells and SRAMs over the core
outside the tile row, as listed in the table below. The tile row's area
holds no top cells except in its channels.

==========================================  ==============
Item                                        Area (um2)
==========================================  ==============
Top cells without buffers (7,637)           147,939
Scan flip-flops (2,042 at 14.52 um2)        29,640
Tie cells, up to eight loads each (1,391)   10,095
SRAMs (8 x 70,850 and 4 x 93,181)           939,521
Core outside the tile row                   2,433,477
Utilization                                 46.3%
==========================================  ==============

3.9 Clock tree
--------------

A tile's registers are clocked its insertion delay after its ``clk`` pin,
and every path between the levels starts or ends at a register, so the
top's registers must be clocked with the tiles' own. The insertion delay is
taken from the tile's Liberty as the mean of its ``min_clock_tree_path`` and
``max_clock_tree_path``. A view written before the tile's tree has no
earliest path, an ideal clock and arcs that count from the pin, and its
insertion delay is taken as zero.

The SRAMs' and the tiles' clock pins leave the clock net while the tree is
built for the top's registers and clock gates, with the tile's settings of
section 2.6. The tiles then get a tree of their own from the port, a root
buffer in the spine and an ``sg13g2_buf_16`` beside each tile's pin. Each
SRAM's clock pin gets an ``sg13g2_buf_8`` of its own beside it, on the
nearest net one level above the registers' leaves that has fewer than
eight loads, so that the buffer stands level with the leaf buffers. On a
leaf net it was one buffer later than the registers, and in run R22 a
drain buffer clocked so missed setup on its read path by 0.509 ns at the
global route (-0.216 ns at the worst SRAM one level up).
Tied to the leaf nets directly, the pins lay 75 to 740 um from their
drivers; once the estimate's Metal5 capacitance was fitted to the
extraction (section 2.7), one of them read a slew of 2.08 ns at the slow
corner, which raised the SRAM's hold time to 2.5 ns (-1.923 ns hold at the
global route of run R15's first clock tree). A chain of ``sg13g2_buf_16`` from the port then delays the
early tree, until the mean arrival at the top's registers equals the mean of
the tiles' pins plus their insertion delay at the slow corner. Every tile's
registers must then lie within 300 ps of the top's mean at both corners.

Liberty's fanout limit of 8 binds the tree as well. The tree builder gave
three of the top's branch buffers 16 loads each (run R14), so the loads of
any tree buffer with more than eight are split by position behind copies of
that buffer. The ECO stage gives a buffer of its own to each register whose
clock pin lies more than 450 um from the driver of its tree net: one
register hung 810 um from its branch buffer and read 322 ps of clock slew at
typical, against 150 ps.

The ECO then balances the tiles against the top's boundary registers
(buffers ahead of each tile's clock pin, and at the highest tree node of
early boundary registers), and last delays any of the top's registers
clocked more than 0.35 ns before the mean of the top's registers at the
slow corner, with buffers at the highest tree node that holds only early
ones. Sign-off holds the registers on port paths within 0.5 ns of their
mean; in run R23 the vertex input's 128 beat registers, behind their own
clock gate, were clocked 0.577 ns early, and three buffers ahead of that
gate brought the earliest to 0.350 ns before the mean (sign-off: port
skew 0.299 ns).

3.10 Routing
------------

Signals route on Metal2 to Metal5, and TopMetal1 and TopMetal2 carry the
supplies. Where the buses leave row 1's centre gap for the hub, the spine's
horizontal tracks run short, so Metal3 and Metal5 keep more of their tracks
from the clock tree on, as listed in the table below. The global route must
finish without overflow before detailed routing starts, and from run R15
on the stage counts the overflow of every incremental route and of the
antenna repair's reroute as well: the router writes every later congestion
report under the name of the session's first route, so those routes had
gone unchecked, and R14's two incremental routes had warned of congestion.
With 0.10 on Metal3 and Metal4 (R14's values) R15's incremental routes
left five to seven gcells one track over along the east edge of the spine
below row 1; with 0.05 on Metal3 and none on Metal4 (R15b) none were left,
but the detailed route then stalled at 185 to 350 markers in one square
below row 3 where the register port's pin buffers crowd (x 1,550 to
1,600 um, y 1,950 to 2,000 um), which R14's route had not. From run R16 the
buffers stand in the top of row 3's gap (section 3.5), and Metal3 keeps all
of its tracks: R16's first global route had overflowed by one track in one
gcell at the spine's east edge (x 1,786 um, y 1,498 um). R16's global route
then had no overflow, and its detailed route ended without a marker after
iteration 13.

Below row 1's centre gap (x 1,560 to 1,810 um, y 1,700.00 to 1,943.00 um,
the gcells that lie wholly in the spine) Metal2 keeps only 40% of its
capacity in the global route, so that the
buses come down on Metal4 and leave Metal2 to the pins of the hub's cells.
The detailed routes of runs R9 and R11 stalled on Metal2 shorts among the
cells there, under the gap's east and west edges. A placement blockage over
the same spine area was tried first (run R13a): it split the hub's logic to
both sides of the gap, and the global route's setup slack fell from -0.106
to -2.198 ns, so it was dropped.

Up to run R22 that area reached into the gcell rows over the tiles' top
edge and under row 1's macros, whose blocked Metal2 edges have no
capacity. The router's reduction wrapped those edges round to 65,535 tracks
(GRT-0114 in the log, and 815,786 Metal2 resources after the adjustments
against 441,572 before them). Snapped to whole spine gcells (7.2 um), the
same global route of R22's clock-tree database reads 291,945, and its
Metal2 demand is within 0.2% of what it was, so the wrapped edges had
carried few nets. R22's detailed route stalled at 41 markers below the
east edge of row 1's centre gap, where the gap's buses come down beside the
constant store's west pins and tile 2's hub pins come up; with the spine
181.44 um tall, Metal3 was nearly full across the whole spine there
(section 3.4), and the spine was made 75.60 um taller for run R23.

==========  ==========  =======================  ===========================
Layer       Direction   Placement adjustment     Routing adjustment
==========  ==========  =======================  ===========================
Metal2      Vertical    0.30                     0.30
Metal3      Horizontal  0.20                     0.00
Metal4      Vertical    0.10                     0.00
Metal5      Horizontal  0.10                     0.00
==========  ==========  =======================  ===========================

The metal and gates inside the tiles and SRAMs count in the GDS. The
abstracts give the flow's antenna check each input's gate, but the check
does not count a pin's own metal, and the drivers inside a tile are not
given at all. An ``sg13g2_antennanp`` diode is therefore placed before the
global route beside each tile input, beside each gate that a tile drives
and beside each SRAM input, 2,380 in all (runs R25 and R26). An SRAM input
that a tie cell drives gets none, since the tie cell's own diffusion (0.30
or 0.39 um2) lies on the same short net. Antennas are then repaired as in
the tile (section 2.7), and only the plain fill cells fill the rows. Since
the tile's abstract gives its inputs' gates, ``check_antennas`` sees a tile
input whose diode joins the top's route only on a higher metal than the
route's own. In run R26 the two antenna rounds after the detailed route
found 118 and then 9 nets over the limit and left none; how many of them
were tile inputs was not recorded.

After the ECO, ``repair_antennas`` takes no margin, and gates just under
the limit in ``check_antennas`` read up to 1.9% over it on the GDS
(199.58 against 203.4 in run R25). The ECO stage therefore bounds each
routed net's ratio by all its metal, with the tiles' and SRAMs' own metal
from their abstracts, over its smallest gate
(``flow/scripts/antenna_candidates.py``), runs ``check_antennas -verbose``
on the nets whose bound reaches 95% of the limit, adds each macro pin's
own metal to the ratio reported for it, and puts a diode beside each gate
pin above 95% (``flow/scripts/eco_antenna.tcl``). In run R26 it checked
4,353 nets, placed 26 diodes, and left no pin above 95%.

The global route repairs in two rounds, as the tile does, and each round
repairs slew and capacitance (with a fifth of each limit to spare) before
setup and hold. With one round, the incremental route after its 683
buffers detoured a two-pin net under row 1's centre gap to 0.5 pF
(-1.964 ns); with two rounds that only repaired timing, the reroutes left
40 slew and 6 capacitance misses (run R14). The margin was one half from
run R13, where the extracted nets from the constant store's capture
registers across the spine read up to 1.8 times their global-route
capacitance. On the fitted estimate (section 2.7) one half added 1,115
buffers in the first round of R15, and the incremental routes then
detoured the register port's nets (-4.707 ns); one fifth added 274 to 346.

4. Scan
=======

Every flip-flop is replaced by its scan twin before the power grid is built,
and its scan enable goes to ``scan_en``. After global placement the chains are
stitched by location, in a serpentine over the rows, and split into chains of
equal length. No chain ends on a synchronizer's first stage. The chains are
listed in the table below.

=======  =====================  ==================================================
Level    Chains                 Contents
=======  =====================  ==================================================
Tile     ``scan_in[3:0]``       All 4,538 tile flip-flops, 1,134 or 1,135 a chain
Top      ``scan_in[3:0]``       Through tiles 0, 1, 2 and 3, in the RTL
Top      ``scan_in[4]``         The top's 1,965 ``clk`` flip-flops
Top      ``scan_in[5]``         The top's 77 ``pclk`` flip-flops
=======  =====================  ==================================================

5. Build and checks
===================

Each stage saves its database and netlist under ``build/<design>/`` and is run
again only when the content of its inputs changes. The targets are listed in
the table below, for ``tile`` and ``top`` alike.

==================  =============================  =========================================
Target              Output                         Work
==================  =============================  =========================================
``tile-synth``      ``1_synth.v``                  Yosys, flat, delay-oriented mapping
``tile-floorplan``  ``2_floorplan.odb``            Die, rows, tracks, macros, pins
``tile-scan``       ``3_scan.odb``                 Scan flip-flops
``tile-pdn``        ``4_pdn.odb``                  Power grid, supply check
``tile-gpl``        ``5_gpl.odb``                  Slices, global placement, ties, scan chains
``tile-place``      ``6_place.odb``                Repair, legalization, reports, pictures
``tile-views``      ``vsp_tile.lef``, ``.lib``     Abstract and one timing model a corner
``ci-tile``         none                           Tile to global placement, checks, cases
==================  =============================  =========================================

The flow stops on a constraint that names a missing object, on an
unconstrained endpoint, on a grid shape that reaches no supply pin and on an
illegal placement. ``scripts/check_floorplan.tcl`` holds each level's settings
to the rules of sections 2 to 4 (grids, tile row, macro overlap, gap and spine
use, pin ranges, slice columns and regions) and to the requirements: each pin
pattern on its edge (sections 2.3 and 3.6), signal and pin layers from Metal1
up to exactly Metal4 in the tile and Metal5 at the top, a positive row halo
around macros, and a placement blockage over each centre gap from its row's
bottom edge (section 3.5). Given a database, it also checks the macros, the
utilization against 58% in the tile and 52% at the top (counted as in section
3.8, fill left out), every signal pin's shape on its edge, the database's
routing-layer limits, rows clear of each macro's halo, no legalized cell in
a blockage (a global placement's other cells are counted, not judged), the
supply pins and every scan chain. Without a database it prints
that the utilization was not measured. A miss with a row
``floorplan:LEVEL:RULE`` in ``signoff/pending`` (rules ``utilization``,
``pin_sides``, ``route_layers``, ``keep_outs``) prints as ``OPEN`` and does
not fail; a row whose rule holds fails as stale. ``PENDING`` names another
list, which the database cases of ``ci-tile`` use. ``scripts/check_slices.tcl``
reports any flip-flop outside its bit-slice column or register region.
