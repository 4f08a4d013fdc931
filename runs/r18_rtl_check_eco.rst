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
Cells, utilization at global route    48,061, 63.1%   48,182, 63.1%   --              48,202, 63.2%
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
   fourth     5 links, 2 clock buffers, 3 SRAM-pin resizings; 96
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
