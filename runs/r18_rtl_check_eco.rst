==========================================================
R18: the RTL check's table reading; tile again; top ECO
==========================================================

R17 left the tile's RTL check failing in the vector unit, the tile's
detailed route with 651 markers, and the top with one setup miss, one
clock pin's slew and two SRAM pin limits. R18 finds the RTL check's
cause and changes the table bit's RTL for it, takes the tile from
synthesis again, and adds three repairs to the ECO stage for the top's
misses.

1. The RTL check
================

The check reads the RTL in more than one way and compares the netlist
with the reading whose registers it matches (its folders
``read_slang-optimised``, ``read_slang-written`` and
``read_verilog-written``). In the optimised reading, Yosys turns each
table bit's ``BITS[entry]`` into a constant table (``memory_bmux2rom``)
and merges the register upstream of ``entry`` into the table's read port
(``memory_dff``: 109 times "merged address FF to cell" in a reading of
R17's RTL made with the check's own script); mapping then puts a
register at each table bit's output (``u_scalar.g_base[3].u_q0.value_reg``
and so on). The synthesis without kept modules does the same, so its
netlist matches that reading and passes. R17's synthesis maps each table
bit as a module of its own, where the register upstream is out of reach,
so its netlist keeps the RTL's registers; the check then falls back on a
written reading, which keeps registers that the optimised reading and
both syntheses remove (``u_vec.m2_sum[0..3][1:0]``, which pass only into the product's two
low bits, which nothing reads), and fails in the vector unit.

The table bit is now written as a tree of two-input selects on the six
entry bits (``rtl/vsp_scalar_table_bit.sv``), which no reading turns
into a table: the optimised reading of the new RTL merges no register
(0 merges, 4,548 registers), and the check passes on R18's synthesis
(``--only rtl``: 5 of 5 items, 165 s). The function is the same 64-entry
look-up.

2. Tile
=======

R17's markers lay in two squares: the north band (x 250 to 400 um, y
1,000 to 1,200 um), where the instruction queue's entry words and the
decode logic behind them were packed to 71% cell density, and column
``s`` beside the table bits. Three trials were taken from R18's
synthesis to the global route, four threads each, and judged there by
the cell density and the global route's guides in those two boxes:

====================================  ==============  ==============  ==============  ==============
Figure                                R17             R18             R18b            R18c
====================================  ==============  ==============  ==============  ==============
Change against R17                    --              table-bit RTL   as R18, with    as R18, with
                                                                      routability-    padding on the
                                                                      driven          sequencer's
                                                                      placement       issue cones
Cells, utilization at global route    48,206, 63.1%   48,328, 63.2%   --              48,361, 63.3%
Global route, after repair (ns)       -0.411          -0.660          518             -0.608
                                                                      overflowing
                                                                      gcells
North box: cells, density             1,178, 71%      931, 61%        --              927, 61%
North box: Metal2 and Metal3 guides   4,919 and       4,074 and       --              4,161 and
                                      3,582           2,883                           2,967
Column s box: density, Metal3 guides  56%, 2,982      57%, 3,210      --              58%, 3,220
Largest Metal3 guides in a 50 by 100  1,058           1,208           --              1,219
um box
====================================  ==============  ==============  ==============  ==============

Routability-driven placement inflated the cells by 95% and the global
route overflowed in 518 gcells, so that trial ended there. Padding the
sequencer's issue cones changed little. R18 (the RTL change alone) was
taken on: its north box is 10 points less dense and holds a fifth fewer
guides on Metal2 and Metal3, while column ``s`` holds 8% more Metal3
guides than R17's.

3. Top: three repairs in the ECO
================================

R16's top missed sign-off in three places, each traced on its final
database:

- Setup, -0.168 ns: ``u_const_arbiter.owed_id[10]_reg`` drove 0.56 pF,
  0.55 pF of it the scan link to ``u_const_arbiter.older[9]``'s scan
  input 630 um away; its functional loads lay within 30 um. The register
  took 1.32 ns to switch.
- Clock slew at the typical corner, 182.84 ps: ``u_hub.load_id[8]_reg``
  sat 350 um from its level-4 tree buffer (0.321 ns at the slow corner),
  inside the ECO's distance for a buffer of its own (450 um).
- SRAM pins: ``A_MEN`` of ``u_drain.u_buffer_low`` was driven by a
  ``nand2_1`` that also drove a ``buf_16`` (0.612 ns against 0.595), and
  its ``A_DOUT[26]`` drove 0.05 pF of wire to a ``buf_16`` 174 um away
  (64.76 fF against 64; the flow's extraction read the same 64.76 fF).

The ECO stage (``flow/scripts/eco.tcl``) now, on the routed database
before its timing repair:

- moves a scan input farther than 150 um from its driver to a buffer of
  its own beside the driver, where the driver's setup slack is below
  0.3 ns and the link reaches at least twice as far as the net's other
  loads (``eco_scan_link_*``);
- gives a buffer of its own to a register whose clock slew at the slow
  corner exceeds 0.25 ns, as to one farther than 450 um from its tree
  buffer (``eco_clock_sink_slew``);
- sizes the driver of an SRAM input one step up where its slew exceeds
  0.55 ns, and the buffers and inverters on an SRAM output one step
  down where its load exceeds 56 fF (``eco_macro_pin_*``).

The settings stand in a section of their own (ECO) of each level's
settings file, which the ECO stage's stamp reads. The incremental
global route now starts before the first insertion: the first ECO of
R18, which started it after, left the four new scan-link nets without
routes and stopped (``the ECO route leaves unrouted nets``).

The three runs of the ECO on R16's routed top (R17's tile views, three
threads):

::

   first      the scan-link nets made before the incremental route
              started were left unrouted: the stage stopped
   second     u_hub.select_bank0[3], whose link was moved, was routed
              again at 0.575 pF (0.219 pF before): -1.644 ns (flow);
              the link rule then took only links at least twice as long
              as the net's other loads
   third      a drive-2 scan-link buffer drove 608 fF into a 600 um link
              at sign-off (limit 600); the buffers are now of drive 4
   fourth     3 links, 2 clock buffers, 3 SRAM-pin resizings; 96
              instances changed or moved, 193 nets routed again, 0
              markers, 1 antenna round with nothing to repair

The fourth ECO's final report (flow) and sign-off's checks of slack,
electrical limits and clocks (``--only slack,electrical,clocks``) on it:

::

   slow     setup       0.006      0.000
   slow     hold        0.175      0.000
   fast     setup       1.461      0.000
   fast     hold        0.025      0.000
   limit violations: slew 0, capacitance 0, fanout 15
   sign-off: slack, electrical and clocks pass in every mode and corner;
   setup_slack_ns=0.01149 hold_slack_ns=0.037896

The top's rows for slack, electrical limits and clocks were removed from

4. Tile route
=============

R18's detailed route ran on twelve threads (R17's on eight) from R18's
global route, to the end of iteration 14 as before:

::

   R18   27285 14712 14626 6760 4612 3599 3158 2912 2587 2300 1535 1128 919 795 644
   R17   25764 13449 12813 4833 3107 2348 2021 1899 1876 1713 1090  949 818 675 651
   detailed route: 644 markers, 0 antenna rounds

Of the 644 (318 Metal2 shorts, 151 Metal2 spacing, 87 Metal3 and 77
Metal4 shorts), the north band now holds about 60 (R17: 392), while
column ``s`` and its west edge hold about 500 (x 300 to 350 um, y 350
to 650 um: 388; x 400 to 450 um, y 450 to 500 um: 95), against R17's
252: the markers followed the global route's Metal3 guides, which fell
in the north box and rose in column ``s`` (section 2).

5. Tile ECO, finishing and sign-off
===================================

The ECO (twelve threads) moved five scan links to buffers of their own,
resized and buffered for setup, and routed the 313 nets that it touched
with two iterations, as it did for R17:

::

   eco, before: slow setup -0.697 (TNS -10.894), 66 endpoints; hold met
   eco route: 1308 markers, 0 antenna rounds
   final: slow setup -1.593 (TNS -52.389); slew 5, capacitance 1
   worst: _44938_ (nor2_1) drives 0.408 pF with a 5.169 ns slew, on the
   path from u_operand.scalar_op[1]_reg to u_scalar.m2_position[0]_reg

Both figures were worse than the routed database's, so the ECO stage
now passes on a routed database that kept markers without repairing it
(``flow/scripts/eco.tcl``); the stage then ran again, and the tile's
final database is the detailed route's, with 644 markers and -0.697 ns
(flow, extracted, slow corner). The same run showed that the finishing
stage's DEF, written without a recipe of its own in the Makefile, kept
the GDS from being streamed again; that rule now has an empty recipe,
and the GDS was streamed again (``make tile-gds``).

The tile's sign-off run (``--record``, every check but the DRC; the DRC
apart, two jobs) read:

::

   PASS  rtl          5 of 5 items passed
   PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv,
         structure, crossings, placement, grid, power, ir, corners,
         parasitics, electrical, sdc, constrained, exceptions
   OPEN  slack        -0.69339 ns, u_operand.operand_x[20]_reg/Q to
                      u_scalar.m2_base[8]_reg/D; 65 of 13738 endpoints miss,
                      by 10.65 ns in all
   FAIL  clocks       slew/typ_1p20V_25C: 156.04 ps (at most 150),
                      u_vec.n_compare_reg/CLK; 3 of 4538 pins over
   OPEN  routing      Metal2 144 spacing and 294 shorts, Metal3 9 and 83,
                      Metal4 1 and 74, 1 Metal2 notch; 247 shorts in the trace
   OPEN  lvs          90 shorts
   OPEN  antenna      50 nets (ratio up to 372.62 against 200)

The DRC ran apart (``--only drc``). The wells and front-end decks found
nothing, and the back-end deck 109 results (M2.b 96, M3.b 8, M2.a 4, M4.b
1), all at the route's markers. With two jobs the maximal deck ran whole
on one core and had not ended after an hour, so that run was stopped and
the DRC started again with eight jobs, which run the maximal deck in six
parts; it took 30 minutes and read 108 results (M2.b 95, M3.b 8, M2.a 4,
M4.b 1), all at the route's markers. A DRC run of the top's GDS (six
jobs) had not finished when this record was written.

The RTL check passes, so its pending row was removed. The clock-slew
miss is new: R17's ECO buffered no clock pin either, but R17's tree read
under 150 ps at the typical corner; the row lists it.

6. Top on R18's tile
====================

R18's tile views changed the top's timing at the tile ports: on them, the
top of the fourth ECO read -0.118 ns at the slow corner (flow; from the
scan-enable input to the tiles' ``scan_en``, whose setup time in the
tile's view grew to 2.096 ns), and sign-off read -0.091 ns on 3
endpoints (same path). The ECO ran a fifth time from R16's routed
database, on R18's tile views (four threads):

::

   eco, before: slow setup -0.310 (TNS -0.713)
   3 scan links, 2 clock buffers, 3 SRAM-pin resizings;
   98 instances changed or moved, 196 nets routed again, 0 markers,
   1 antenna round with nothing to repair
   final: slow setup -0.109 (TNS -0.135, 2 endpoints), hold +0.025 (fast)

The top's sign-off run on that database (``--record``, every check but
the DRC; run before the top's slack row was added to the pending list,
hence its FAIL):

::

   FAIL  slack        -0.089874 ns, u_vertex_in.beat_data[103]_reg/Q to
                      u_vertex_in.u_buffer_high.u_macro/A_DIN[25]; 2 of 7990
                      endpoints miss, by 0.09226 ns in all
   OPEN  lvs          12 of 13 items passed (the tile inside)
   OPEN  levels       0 of 1 items passed (the tile has no passing run)
   PASS  electrical, clocks, macros, antenna, routing, rtl, equiv, gatesim,
         bench, coverage, mutants (27 of 30, 20 of 20), ir and 15 more

The failing path runs through three hold-delay cells (0.65 to 0.79 ns each
at the slow corner) that the ECO's hold repair placed, and the ECO's
setup repair sizes gates only; it is listed in the pending list. One
surviving mutant (15) lies in the new table bit, on ``level[5][28]``, a bit
of the select tree that no entry uses and that the RTL ties to 0; the
mutant ties it to 0 again. That reading is ours: the mutant check did not
prove it equivalent, and it stands as a survivor.

7. Own scripts
==============

``make own-checks`` on R18's tile and top:

::

            mode     corner setup WNS  setup TNS  hold WNS   hold TNS     skew
   summary  func     slow     -0.697    -41.729     0.175      0.000   -0.453  FAIL
   summary  func     fast      1.410      0.000     0.035      0.000    0.221  PASS
   summary  shift    slow      0.537      0.000     0.175      0.000   -0.453  FAIL
   summary  capture  slow      0.537      0.000     0.175      0.000   -0.453  FAIL
   VDD  tile's own drop     5.66 mV   0.47 %
   VSS  tile's own drop     5.35 mV   0.45 %
   VDD  at the tile's cells       15.48 mV   1.29 %  limit 3.0 %
   VSS  at the tile's cells       13.50 mV   1.13 %  limit 3.0 %
   scan shift: every chain of both levels, 0 wrong, 0 unknown
   floorplan and slice checks: PASS at both levels

The largest register skew across the levels is 0.453 ns at the slow
corner (u_hub.select_preload[0]_reg to u_tile0/load_data_q[10]_reg). A
listing of every register pair across the tile boundary on R16's top
with R17's tile (flat timing's own arrivals, func mode, slow corner)
showed skews from -0.478 to +0.424 ns: the hub's registers are clocked
about 3.75 ns after the clock edge, the fetch stage's about 3.06 ns, and
the tile's between 3.27 and 3.48 ns. Moving the tiles' clock alone would
bring one end within 0.300 ns and push the other out; the top's tree has
to bring the hub's boundary registers earlier and the fetch stage's
later.

8. What follows
===============

- Tile: the markers moved from the north band to column ``s`` and its
  west edge (x 300 to 350 um), where the table bits, the scalar unit's
  operand registers and the vector unit's component ``y`` meet. The next
  global placement should take that strip's density down, judged at the
  global route by its Metal3 guides.
- Tile: with markers, the ECO passes the database on, so the tile's
  setup (-0.693 ns) and clock slew (156 ps on 3 pins) wait for a clean
  route.
- Top: the SRAM data input's path through three hold-delay cells
  (-0.090 ns); the clock tree's boundary registers (skew 0.453 ns).
- The top's DRC on the landed GDS needs a session of its own.
