===================================================
R17: the scalar tables bit by bit; R16's top to GDS
===================================================

R16c's tile route showed the cause of the tile's markers in the scalar
unit's tables: in the densest 50 by 100 um box of column ``s`` the global
route's guides put 2.6 times the Metal3 demand of a comparable box of
column ``y``, on the tables' own nets of 50 to 200 um, among small gates
at only 50% cell density. The tables were synthesized as one block of
logic, whose terms the mapper shared among all 145 output bits, so that
each shared gate pulled wires from bits placed far apart. R17 changes the
RTL so that each table bit is built apart, takes the tile through the
flow from synthesis, and finishes R16's top.

1. The change
=============

Each bit of each of the five tables (R, Q0, Q1, E and G; 18 base and 11
step bits) is one instance of ``vsp_scalar_table_bit``, a 64-entry
look-up of one bit on the 6-bit segment (``rtl/vsp_scalar_table_bit.sv``);
the operation then selects among the five tables' bits as before. The
function is unchanged: the bench (15 items), coverage (100% of lines and
branches) and the mutant check pass on it (tile sign-off run of
``--only lock,design,bench,mutants,coverage``: 30 of 30 mutants caught,
one of them by a hang, and 16 of 20 in control logic, as in R13; the
survivors are registers never reset and one term of the sequencer's busy
flag, none in the scalar unit).

The synthesis keeps the 145 instances as modules through mapping (flow
setting ``synth_kept_modules``), maps each on its own for delay against
1.5 ns (``synth_kept_delay_ps``), and flattens them after mapping. The
flattened netlist has the same 4,600 flip-flop names as before. Per
scalar unit, synthesized alone: 42,254 um2 with shared tables, 56,623 um2
with bits kept apart and mapped like the rest, 52,445 um2 with each bit
mapped for delay. The first of the two trials in the tile (each bit of
all five tables in one module, mapped like the rest) placed the bits'
logic 15 levels deep and read -0.286 ns at its global route; the
delay-mapped per-table bits read -0.411 ns there (section 2), with the
worst path's EX2 segment settling late in both (below).

Two faults in the synthesis script came to light. Yosys's ``select
-list`` returns nothing to Tcl, so the script's latch check, which tested
the length of that list, could never fail: it now asserts the selection
(``select -assert-none``), and a copy of the RTL with a latch in a table
bit stopped the synthesis with ``Assertion failed: selection is not
empty: t:$_DLATCH*``. A kept module that is not found stops it too
(tried with a module name that does not exist). The main mapping script
has no ``{D}``, so its ``-D`` never reached the mapper; it was left as it
is, since changing it would change every netlist of the project.

2. Tile
=======

The tile was taken from synthesis with the flow of this commit (density
0.58, two sites of padding, Metal3 at no adjustment, as R16c).

============================  ==============  ==============
Figure                        R16c            R17
============================  ==============  ==============
Cells, synthesis              47,804          49,248
Cell area, synthesis (um2)    610,924         622,792
Placed cells, utilization     43,596,         45,738,
                              55.8%           57.4%
Clock tree, setup (ns)        +0.020          +0.014
Global route, first (ns)      -1.657          -1.913
Global route, after repair    -0.021          -0.411
(ns)                          (1 endpoint)    (54, TNS
                                              -10.737)
Cells, utilization at         45,981,         48,206,
global route                  61.0%           63.1%
Global-route wire (m)         3.62            3.73
Largest Metal3 guides in a    1,486           1,058
50 by 100 um box
============================  ==============  ==============

The guides are spread: the box of R16c's hot spot held 1,486 Metal3 and
1,494 Metal2 guides; R17's largest Metal3 count in any box is 1,058
(x 450 to 500 um, y 500 to 600 um), and twelve boxes lie between 948 and
1,058. The worst path at the global route runs from
``u_operand.operand_x[17]_reg`` through the EX2 input's shift and
negation (about 4.6 ns), the fan-out of the segment's six bits to the
EX2 table bits (0.5 ns), the table bit and the selection, whose last gate
(a four-input NAND of drive 1) drives 33 fF to ``u_scalar.m2_base[3]_reg``
with a 0.62 ns slew.

The detailed route (eight threads) read these markers after each
iteration, against R16c's:

::

   R17   25764 13449 12813 4833 3107 2348 2021 1899 1876 1713 1090 949 818 675 651
   R16c  25421 12523 12592 5600 4492 3552 3235 3038 2956 2882 2509 2332 2179 2160 2128
   detailed route: 651 markers, 0 antenna rounds (50 antenna nets)

Of the 651 left (305 Metal2 shorts, 153 Metal2 spacing, 113 Metal4 and 71
Metal3 shorts), 392 lie in the north band, x 250 to 400 um, y 1,000 to
1,200 um, where R16c had few: their nets are the instruction queue's
entry words and the decode logic that leads from them to the sequencer's
issue registers (``o_vmask``, ``o_swza``, ``o_sdst``). 252 lie in column
``s``, x 300 to 360 um, y 440 to 700 um, on logic that leads to the
tables' base registers (``u_scalar.m2_base``) and to the vector unit's
exponent, alignment and product registers of component ``y``. Neither
square holds one unit's gates alone.

3. Top: R16 to GDS
==================

R16's top (commit 5b79467, on R14's final tile views with whole-outline
obstructions) finished its third antenna round with no marker, so its
detailed route ended clean after three rounds (171, 25 and 4 antenna nets;
297, 40 and 6 diodes). The ECO, the finishing stage, the GDS and the views
followed:

::

   eco, before: slow setup -0.161 (TNS -0.737), fast hold -0.087 (TNS -0.885)
   eco route: 0 markers, 1 antenna rounds
   final, extracted parasitics
   slow     setup      -0.134     -0.216
   slow     hold        0.172      0.000
   fast     setup       1.461      0.000
   fast     hold        0.027      0.000
   failing endpoints: setup 6, hold 0
   limit violations: slew 1, capacitance 0, fanout 15

The top holds 16,274 cells at its global route (50.4% counted outside
the tile row), 3.28 m of wire and 144,143 vias. Its clock tree has 648
buffers and 17 gates; the registers of ``clk`` are reached between 1.158
and 3.943 ns at the slow corner (mean 3.358 ns).

The sign-off run of the top without the DRC (``--only`` all other checks,
``--record``) passed 23 checks, among them macros (the whole-outline
abstract cleared R14's miss), antenna, routing, equiv, gatesim, bench,
coverage, mutants and drop, and left:

::

   OPEN  electrical   22 of 28 items passed
         slew/func/slow_1p08V_125C: u_drain.u_buffer_low.u_macro/A_MEN 0.6122 ns (at most 0.5952)
         capacitance/func/slow_1p08V_125C: u_drain.u_buffer_low.u_macro/A_DOUT[26] 64.76 fF (at most 64)
   OPEN  slack        56 of 57 items passed
         setup/func/slow_1p08V_125C: -0.16818 ns, u_const_arbiter.owed_id[10]_reg/Q to
         u_const_arbiter.owed_id[12]_reg/D; 7 of 7990 endpoints miss, by 0.4329 ns in all
   FAIL  clocks       21 of 24 items passed
         slew/func/typ_1p20V_25C: 182.84 ps (at most 150), u_hub.load_id[8]_reg/CLK; 1 of 2042 pins over
   OPEN  lvs          12 of 13 items passed (the tile inside)
   OPEN  levels       0 of 1 items passed (the tile has no passing run)

The clock slew at the typical corner is new: R14's top passed the clocks
check. The DRC ran apart (``--only drc``, two jobs).

The wells and front-end decks found nothing; the back-end deck found
2,208 results (M2.b 1,948, M3.b 172, M4.b 44, M2.a 40, V2.b 4), every one
inside the four copies of R14's tile, whose own DRC had found 550 (M2.b
485, M3.b 43, M4.b 11, M2.a 10, V2.b 1). The maximal deck had run for
more than four hours on one core when the pass was landed.

After R17's tile was finished, the top's GDS was streamed again with
R17's tile GDS (the tile's abstract is the same file as R14's) and its
views were written again on R17's tile views; the top's sign-off run
(same checks, ``--record``) then read setup -0.168 ns on 8 endpoints
(0.687 ns in all), macros passing, and the same clock-slew, electrical,
LVS and levels items. The DRC was not run again on that GDS.

The own scripts on R16's top and R14's tile (``make own-checks``, before
R17's tile was finished):

::

            mode     corner setup WNS  setup TNS  hold WNS   hold TNS     skew
   summary  func     slow     -0.500    -39.188     0.126      0.000   -0.640  FAIL
   summary  func     fast      1.466      0.000     0.022      0.000   -0.208  PASS
   summary  shift    slow      0.539      0.000     0.126      0.000   -0.640  FAIL
   summary  capture  slow      0.539      0.000     0.126      0.000   -0.640  FAIL
   VDD  at the tile's cells       17.44 mV   1.45 %  limit 3.0 %
   VSS  at the tile's cells       12.18 mV   1.01 %  limit 3.0 %
   scan shift: 6 top chains and 16 tile chains, 0 wrong, 0 unknown
   vsp_tile check_slices: FAIL (R14's two flip-flops); the other floorplan checks pass

The largest register skew across the levels fell from R14's 1.112 ns to
0.640 ns at the slow corner, still over 0.300 ns.

4. What follows
===============

R17's tile is the landed tile, and its RTL is the frozen RTL. Its
sign-off run (``--record``, all checks but the DRC; the DRC apart) read:

::

   OPEN  antenna      0 of 1 items passed: 50 nets break an antenna rule
   OPEN  routing      4 of 11 items passed: Metal2 201 spacing and 425 shorts,
                      Metal3 7 and 101, Metal4 3 and 113; 359 shorts in the trace
   OPEN  slack        62 of 63 items passed: -0.52449 ns, u_fetch.head_ptr[0]_reg/Q
                      to u_fetch.outstanding[2]_reg/D; 91 of 13738 endpoints miss
   OPEN  lvs          8 of 9 items passed: 111 shorts
   FAIL  rtl          4 of 5 items passed: 220 of 4580 registers' next states
                      differ from the RTL: u_vec.e1_product[0][10], ...
   OPEN  drc          M2.b 144, M3.b 5, M4.b 3, M2.a 4
   PASS  electrical, clocks, equiv, gatesim, bench, coverage, mutants, ir and 11 more

The electrical check passes, so R14's row for it was removed; the slice
check (own) passes on R17's final database, so its row was removed too.

The RTL check fails in the vector unit, which R17 did not change: the
RTL's ``u_vec.m2_sum[0..3][1:0]`` find no partner, and 112
``e1_product`` and 108 ``m2_carry`` registers differ. The same RTL,
synthesized by the same script without kept modules and taken to a
floorplan database, passes the check (5 of 5 items); R17's floorplan
database fails it as the final one does; and the equivalence check of
R17's final netlist against that netlist finds every register equal but
the 29 table registers, which that synthesis retimes into the table bits
(``u_scalar.g_base[0].u_g.value_reg`` and so on). So the netlists agree in
the vector unit while the check matches one of them to the RTL and not
the other. The reading of the whole RTL with its hierarchy kept is not
the cause: a third synthesis that reads the RTL as before, with the
table bit left as a black box and read on its own (each instance then
derived, mapped apart and flattened as in R17; its generic logic proved
equal to the plain reading of the scalar unit by Yosys's ``equiv_simple``
and ``equiv_induct``), fails the check in the same 220 registers. What
the three netlists share in the vector unit, and why the check matches
only one of them, is not yet found; the row stays in the pending list as
a miss, not as a fault of the check, since the check's own reasons for
the mismatch were not read to the end.

The own scripts on the landed databases (R16's top, R17's tile):

::

            mode     corner setup WNS  setup TNS  hold WNS   hold TNS     skew
   summary  func     slow     -0.722   -295.814     0.172      0.000   -0.478  FAIL
   summary  func     fast      1.417      0.000     0.050      0.000    0.227  PASS
   summary  shift    slow      0.539      0.000     0.172      0.000   -0.478  FAIL
   summary  capture  slow      0.539      0.000     0.172      0.000   -0.478  FAIL
   VDD  at the tile's cells       18.93 mV   1.58 %  limit 3.0 %
   VSS  at the tile's cells       13.22 mV   1.10 %  limit 3.0 %
   scan shift: every chain, 0 wrong, 0 unknown
   floorplan and slice checks: PASS at both levels

What follows:

- The tile's route: the 392 markers in the north band lie on the
  instruction queue's entry words and the decode logic behind them, a
  square that held few markers before the table bits took some 15,000
  um2 more of the tile. At the global route that box (x 250 to 400 um,
  y 1,000 to 1,200 um) held 1,178 cells at 71% cell density and 3,582
  Metal3 guides, against R16c's 1,028 cells, 63% and 3,010: the placer
  packed the band tighter. The 252 in column ``s`` lie among the table
  bits and the vector unit's component ``y``, in a box of 56% cell
  density whose Metal3 guides rose from 2,532 to 2,982. Both are
  placement density questions for the next global placement.
- Find why the RTL check does not match the vector unit's registers in
  the netlists whose table bits are mapped apart, while it matches them
  in the netlist mapped whole (the check's points list, the four
  ``m2_sum`` pairs of low bits and the product adder behind them).
- Timing: the tile's worst paths moved to the instruction queue's head
  pointer (-0.524 ns); the EX2 segment path through the table bits read
  -0.411 ns at the global route.
- The top's DRC on the landed GDS, given a session of its own.
