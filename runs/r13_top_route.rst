=======================================================
R13: top with less Metal2 below row 1's centre gap
=======================================================

The detailed routes of runs R9 and R11 stalled on Metal2 shorts in the
spine below row 1's centre gap, where the buses from the gap turn towards
the hub: R9's first antenna round under the gap's east edge (82 markers),
R11's route under its west edge (one short at 1,626.14, 1,327.52 um, from
iteration 12 to 17). The own drop estimate of R11 also read 2.72% on VSS
against 0.77% on VDD, all of it in the first row above row 1: that row
starts 2.18 um over the macros' top edge, and its VSS rail had no via to
TopMetal1 over the macros, so it was fed only from the gaps, up to 600 um
away.

Two changes went into this run:

- Rows are cut 4.0 um above and below each macro (``row_halo``), which
  removes that row. The grid of the new floorplan has the row's VSS rail
  only in the gaps.
- A first try, R13a, kept the spine under the gap free of cells by a
  placement blockage (x 1,589.28 to 1,781.28 um, y 1,300.00 to 1,409.94
  um). The hub's logic then settled on both sides of the gap, and one
  path from the constant arbiter ran 1,050 um through a buffer to
  ``u_const_arbiter.const_gnt[3]_reg``. The global route read the lines
  below, and R13a was stopped there.

  ::

     R13a grt, global-route parasitics
     slow     setup      -2.198    -70.536
     R13a grt_antennas, global-route parasitics
     slow     setup      -2.192    -74.456
     limit violations: slew 63, capacitance 24, fanout 5

  In its place, the global route gives Metal2 only 40% of its capacity
  over the same part of the spine (x 1,560 to 1,810 um, y 1,239.84 to
  1,421.28 um; ``route_region_adjustment``), so that the buses come down
  on Metal4 and leave Metal2 to the pins of the hub's cells.

The top was built from its floorplan with the flow of commit 2c5d74c on the
tile's views from its global-routed database of run R12 (``make top-grt``
with ``TILE_VIEW_STAGE=8_grt``, 4 threads; ``make top-route``, 5 threads).
The clock-tree stage gave the lines below.

::

   slow  top registers  1965: earliest  2.979  mean  3.178  latest  3.396 ns
   slow  u_tile3  clk pin  1.307 + inside  1.983 (1.696 to 2.270) =  3.289 ns, +0.111 ns from the top's mean
   fast  top registers  1965: earliest  1.324  mean  1.473  latest  1.581 ns
   fast  u_tile3  clk pin  0.789 + inside  0.901 (0.773 to 1.028) =  1.689 ns, +0.216 ns from the top's mean
   slow     setup       0.037      0.000
   fast     hold        0.040      0.000

Every tile's mean arrival lies within 216 ps of the top's mean at both
corners. The global route gave the lines below.

::

   global route: 0 overflowing gcells
   grt, global-route parasitics
   slow     setup      -0.261     -2.098
   fast     hold       -0.090     -0.135
   grt_antennas, global-route parasitics
   slow     setup      -0.256     -2.027
   fast     hold       -0.086     -0.147
   antennas: 1593 diodes beside the blocks' pins

Against R11 (-0.535 ns after the diodes), the setup slack at the global
route improved by 0.28 ns. The table below compares R11, R13a and R13.

=====================================  =============  =============  =============
Figure                                 R11            R13a           R13
=====================================  =============  =============  =============
Setup WNS, placement (ns)              --             0.065          0.362
Setup WNS, clock tree (ns)             0.034          0.009          0.037
Setup WNS, global route (ns)           -0.106         -2.198         -0.261
Setup WNS, after the diodes (ns)       -0.535         -2.192         -0.256
Hold WNS, global route (ns)            -0.066         0.013          -0.086
Worst tile offset from top mean (ps)   174            178            216
Standard cells (global route)          16,528         --             15,542
Utilization (global route)             50.6%          --             50.1%
=====================================  =============  =============  =============

The detailed route (5 threads) reached no marker after ten iterations, 41
minutes after its start, and the three antenna rounds ended with none
either. The lines below are the route's own.

::

   [INFO DRT-0199]   Number of violations = 16452.
   [INFO DRT-0199]   Number of violations = 4910.
   [INFO DRT-0199]   Number of violations = 141.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 83 net violations.
   antenna round 1
   [INFO ANT-0002] Found 18 net violations.
   antenna round 2
   [INFO ANT-0002] Found 2 net violations.
   antenna round 3
   [INFO ANT-0002] Found 1 net violations.
   detailed route: 0 markers, 3 antenna rounds

The one antenna miss left is ``const_data[44]`` at the input of a hold
delay cell: a Metal2 ratio of 227.48 against 200.

The ECO stage then met five faults of its own on this first routed
database, each mended in the flow before the next try:

===  ==============================================  ===============================================
Try  Fault                                           Change
===  ==============================================  ===============================================
1    The setup repair's buffering read guides that   A full global route before the incremental one
     predate the route's diodes (RSZ-0074)
2    The detailed route could not read wires that    Extraction in a child session
     extraction had rewritten (DRT-1010, 109 wires)
3    The antenna round's route refused the guides    Antenna rounds in a child session on the ECO's
     of the incremental global route (DRT-0352)      routed database
4    The repair estimated new nets by wire-load      Placement estimates for changed nets; setup by
     models: the final database read -5.383 ns on    sizing and pin swaps only
     tile nets driven by ``sg13g2_buf_1``
5    Buffer removal and gate cloning stopped on the  Both left out of the ECO's setup repair
     guides (GRT-0703)
===  ==============================================  ===============================================

On the extracted parasitics of the routed database the top read the lines
below before the ECO's repair.

::

   eco_before, extracted parasitics
   slow     setup      -0.845    -38.114
   slow     hold        0.094      0.000
   fast     hold        0.013      0.000
   failing endpoints: setup 117, hold 0
   limit violations: slew 44, capacitance 55, fanout 10

The worst path starts at ``u_const_arbiter.request_id[5]_reg``, whose
``sg13g2_sdfrbpq_1`` drives 0.345 pF at a slew of 2.17 ns. The repair of
the sixth try buffered 87 nets (56 buffers), resized 20 cells, swapped the
pins of 9 and added 3 hold buffers, 80 cells in all, and 192 nets were
routed again.

The seventh try, which repairs setup by sizing and pin swaps only and hold
by delay buffers, changed 19 cells and routed 58 nets again. Its route and
three antenna rounds (in their own session) ended with no marker and one
antenna miss, and the final stage (fill, final database, extraction) read
the lines below.

::

   eco: 19 instances changed or moved, 58 nets rerouted
   eco route: 0 markers, 3 antenna rounds
   final, extracted parasitics
   slow     setup       0.006      0.000
   slow     hold        0.092      0.000
   fast     hold        0.051      0.000
   limit violations: slew 44, capacitance 51, fanout 10

``signoff run signoff/vsp_top.toml`` on this database, with the tile's
global-route views and no GDS (the stream takes in the tile's GDS), gave
the lines below (abridged).

::

   FAIL  placement    3 of 4 items passed, 268 s
           fail pending/*: nothing fails under the pending row vsp_top:placement: remove the row
   FAIL  routing      6 of 7 items passed, 294 s
   OPEN  slack        48 of 57 items passed, 293 s
           fail recovery/func/slow_1p08V_125C: -0.30253 ns (at least 0), rst_n to u_feeder.start_valid_reg/RESET_B
           fail setup/func/slow_1p08V_125C: -0.38389 ns (at least 0), u_const_store.g_bank[1].captured_data[95]_reg/Q to u_tile0/load_data[95]
           fail hold/func/fast_1p32V_m40C: -0.002609 ns (at least 0), u_vertex_in.beat_data[104]_reg/Q to u_vertex_in.u_buffer_high.u_macro/A_DIN[25]
   OPEN  electrical   0 of 28 items passed, 289 s
           fail slew/func/slow_1p08V_125C: 118 pins over; worst block_diode_385/A 3.745 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 104 pins over; worst u_const_store.g_bank[1].captured_data[76]_reg/Q 537 fF (at most 300)
   OPEN  clocks       21 of 24 items passed, 434 s
           fail slew/func/typ_1p20V_25C: 185.09 ps (at most 150)
   OPEN  antenna      0 of 1 items passed, 122 s
           fail nets: 1 nets break an antenna rule: const_data[44] on Metal2 at hold12540/A (ratio 227.48, at most 200.00)
   OPEN  power        0 of 1 items passed, 368 s
           error run: the parasitics do not fit the layout (net scan_out\[5\]_buffer not found)
   OPEN  equiv        4 of 6 items passed, 69 s
           fail registers: 2036 of 2042 registers' next states differ from the synthesised netlist

The routing, placement, macros, grid, corners, gate-level simulation, sdc,
constrained and exceptions checks passed, and their pending rows were
removed. The equivalence checks failed only on the scan that the flow
inserts: with an ``[[inserted]]`` entry (scan_en held at 0, scan ports not
compared) both ``equiv`` and ``rtl`` pass on this database. The remaining
misses stand in ``signoff/pending`` with their figures.

The setup miss of the sign-off check (-0.384 ns) lies on the paths into
the tiles' ``load_data`` pins, which the tile's global-route Liberty times;
the flow's own figure (+0.006 ns) comes from the nominal extraction, while
sign-off times the slow corner at maximum RC, the extraction's capacitance
times 1.12 (its note on the corners check), and the top's ECO repairs with
no setup margin. The slew and capacitance misses
lie on nets that the global-route estimate underrated (the constant store's
capture registers drive the tiles across the spine) and on the antenna
diodes beside the tiles' pins. The power check cannot read the SPEF since
the scan stage names its port buffers ``scan_out[N]_buffer``, with brackets
inside the name; the stitch script is to name them without.

Flat timing of the own scripts on this database with the tile's
global-routed database of R12 and its estimated parasitics read the lines
below.

::

   summary  func     slow     -0.824    -14.240     0.089      0.000   -0.546  FAIL
   summary  func     fast      1.485      0.000     0.050      0.000   -0.325  FAIL
   summary  shift    slow     -0.167     -1.945     0.089      0.000   -0.546  FAIL
   largest clock skew  -0.546 ns, u_const_store.g_bank[1].captured_data[5]_reg/CLK to u_tile1/load_data_q[5]_reg/CLK

With the pending rows of the passed checks removed and scan listed as
inserted, the whole run was made again with ``--record``, which wrote the
top's figures to ``runs/signoff.csv``. Its verdict line reads:

::

   SIGNOFF OPEN vsp_top (not signed off): 18 passed; open: structure, crossings, antenna, power, ir, drc, lvs, parasitics, slack, clocks, electrical, levels; not applicable: frozen, rebuilt, faults, record

The structure check's 43 constant outputs are constant by design: bits 0
to 6 of each output component (FP24 results widened to FP32) and the
register read data above bit 15 but bit 19. Listed under ``[[allow]]``
with these reasons, the check passes (``--only structure``).

A trial set of ``[[crossing]]`` entries for the register port and the
resets (``--only crossings``, not kept) matched none of the data crossings
by the names given and showed ``prst_n`` reaching front-end registers
beside its synchroniser (``u_reg_front.fresh_write[0]_reg``,
``u_reg_front.reg_ack_reg``), which is to be read against the
specification (section 6.2) before the reset entry is written.

The own supply-drop script on the same databases read the top's own drop
as 0.77% on VDD and 0.75% on VSS (2.72% on VSS in R11, before the row
cut), and 2.14% at the tile's cells.

Not run in R13: the top's GDS and hand-off views, DRC, LVS and the power,
drop and levels checks, all of which wait on the tile's routed database.
