=================================================================
R24: vertex input ready, store pins at a core reset, both levels
=================================================================

R24 repairs two faults of the RTL and builds both levels again from an
empty build folder: the tile with ``make tile``, then the top, the
sign-off runs and the own scripts with ``make signoff``. It also holds the
floorplan check to the utilization, pin-side, layer and keep-out targets.

1. Faults and repairs
=====================

``vin_ready`` was computed as if the beat on offer were taken whenever ready
was high, so it fell after a cycle with no transfer at a draw's last beat
or at the input buffer's last free slot. A sender that offers a beat only
after it has seen ``vin_ready`` high never met it: a one-beat draw took 0 of
1 beats, and 40 vertices after an output stall stopped at 39 of 40. Ready
now falls only after a taken beat that completes the last vertex or fills
the last slot (commit d5df1b7). The late ``vin_valid`` selects between two
values from registered state in a kit mux (``u_ready_select``, commit
421fe4b).

The store SRAMs hold their enables 0.37 ns after the edge but sample the
row up to 0.85 ns after it, and the registers behind those pins were
cleared by the asynchronous core reset, so a reset shortly after a store
write's edge could write the word into another row. A copy of the core
reset that asserts and releases on ``clk`` edges (``u_store_sync``) now
resets both instruction copies, the constant arbiter and store, the store
write strobes and ``ctl_start``. ``vsp_fetch_copy`` and ``vsp_const_store``
assert that their macro pins change only in the time step of a rising
edge (commits d5df1b7 and 9b91b6c).

Each repair has a bench case written from the specification. Both failed
on the old RTL with the new assertions: ``backpressure`` with "vin_ready
fell after a cycle high with no beat taken, 0 of 1 beats taken" and "draw
stalled", ``core_reset`` at 19,684 ns with "instruction bank pins changed
between clk edges" (a reset 0.55 ns after an edge). Both pass after the
repairs, with the workload still at 20.36 cycles a vertex.

2. The tile
===========

``make tile THREADS=10 ROUTE_THREADS=10`` at commit e685893 in an empty
build folder (23:40 to 00:11) repeated every figure of R22: global route
-0.312 ns (TNS -3.789, 22 endpoints), no overflow, detailed route without a
marker, final +0.256 ns setup and +0.016 ns hold (flow, extracted). Each
later RTL change left the tile's synthesized netlist byte-identical, so
``make signoff`` found the tile's stages current.

3. First ``make signoff`` (commit da48153, stopped)
===================================================

- The tile's sign-off failed ``gatesim`` (24 of 24 items): its gate-level
  runs start every register at random or at one, the RTL top's checks
  included, and the new assertions fired at 0 ns. They are now armed by a
  declaration initializer (commit 9b91b6c).
- The top's global route read -0.611 ns (TNS -37.820, 157 endpoints) on
  ``u_drain.u_buffer_low``'s read path, whose SRAM was clocked at 5.07 ns
  against 3.14 ns at its capture registers. The detailed route ended
  without a marker. The ECO ended at -0.338 ns:

  ::

     vin_valid -> u_vertex_in.vin_ready_reg          -0.338 ns (eight gates)
     u_vertex_in.beat_data[103] -> u_buffer_high     -0.088 ns (nor3_2, 1.3 ns slew)
     scan_en -> u_reg_front.access_wdata[21]         -0.041 ns
     vin_valid -> u_vertex_in.u_beat_gate            -0.041 ns

  Synthesis had folded ``vin_valid`` into the count compares, hence the
  kit mux of section 1. The ECO now repairs setup with buffers as well
  (``eco_setup_buffering``, commit 421fe4b). One antenna miss was left
  after the ECO's three rounds (``const_data[48]``, ratio 223.77 against
  200 at sign-off). The run was stopped when the top's sign-off began.

4. Second ``make signoff`` (commit 421fe4b)
===========================================

``make signoff THREADS=10 ROUTE_THREADS=10 SIGNOFF_JOBS=4
SIGNOFF_TILE_ARGS=--record SIGNOFF_TOP_ARGS=--record`` in the same build
folder, from 00:49. The tile's sign-off ran beside the top's flow.
Commits 6252940 and fd153c8 landed while the run went on, so its
four-state steps read the test-mode phase and its bad input (section 5).

Tile sign-off (00:49 to 01:20): SIGNOFF PASS, 27 checks. Setup +0.262 ns,
hold +0.015 ns, mutants 30 of 30 and 16 of 20, coverage 100% and 100%, drop
0.058%, DRC with the kit's extra rules.

Top flow (00:49 to 01:16):

::

   clock tree      +0.047 ns, hold +0.028 ns (placement estimate)
   global route    +0.001 ns, no failing endpoint, hold +0.050 ns at fast,
                   no overflow; 15,754 cells, 45.3% (43.5% placed)
   detailed route  16669 5097 4741 128 15 14 14 0 (iterations 0 to 7),
                   antenna rounds of 153 and 13 nets, no miss left
   ECO             57 clock buffers at the tiles and boundary registers,
                   2 early-register buffers, 2 setup buffers, 3 cells
                   resized, 98 hold buffers; route 0 markers, one antenna
                   round (10 diodes), no miss left
   final           setup +0.136 ns at slow, hold +0.023 ns at fast (flow,
                   extracted), no failing endpoint

The placement's picture is ``runs/images/vsp_top_place.png`` and the routed
top's ``runs/images/vsp_top_final.png``.

The top's sign-off in that run (01:16 to 01:57) read 28 checks passed and
two failed:

- ``lvs``, item ``inside/vsp_tile``: "nothing shows that this macro is
  clean". The top's flow ended four minutes before the tile's sign-off,
  which empties its folder when it starts, so no report of the tile's
  passed DRC and LVS existed yet. ``make signoff`` now starts the top's run
  after the tile's (commit 6252940).
- ``gatesim``, ``core_reset`` on both netlists from every start: after
  ``test_mode`` rose with ``rst_n`` high, STATUS read 00080100 (CORE_RESET)
  at 142,607 ns and the core never answered again. See section 5.

5. Gate-level model and the test bypass
=======================================

Synthesis built the two test bypasses (core and store resets) as o21ai
gates sharing one nand2 of ``rst_n`` and ``test_mode``. A probe added to a
copy of sign-off's gate-level build (not committed) showed that nand2 held
at 1 with both inputs at 1 for the rest of the run, so ``core_rst_n`` stayed
low against the netlist's logic. In further copies, writing the two o21ai
outputs as self-contained expressions still failed, and writing them as
``?:`` muxes passed ``core_reset`` from random starts and from ones. The
RTL with kit mux cells for the bypasses failed the same way in the RTL
bench, so the RTL was left as it is. Sign-off's ``equiv`` proves the
netlists equal to the RTL.

The rows ``vsp_top:gatesim:synth/test=core_reset`` and
``vsp_top:gatesim:final/test=core_reset`` stand in ``signoff/pending`` with
a reason that starts with ``tool:``. The own four-state run in Icarus now
ends with the same case (phase 6: ``test_mode`` rises with the core
running, ``rst_n`` is pulsed, STATUS must read CORE_RESET clear), and its
new bad input ``vsp_top.xprop_test_reset.sed`` is rejected (commit
fd153c8).

6. Results
==========

``signoff run signoff/vsp_top.toml -j 8 --record`` repeated on the same
database once the tile's run had ended, with the two gate-level rows in
``signoff/pending`` (01:57 to 02:10): SIGNOFF OPEN, 29 checks passed,
``gatesim`` open.

::

   PASS  slack        setup +0.140 ns, hold +0.031 ns, every mode and corner
   PASS  clocks       port skew 0.401 ns (at most 0.5), clock slew 91.0 ps
   PASS  drc          no marker (the kit's rules without the extra rules)
   PASS  lvs          12 of 12, inside/vsp_tile passed in the tile's report
   PASS  levels, ir (0.172%), mutants (27 of 30, 20 of 20), coverage
         (100%, 100%), electrical, antenna, equiv, crossings and the rest
   OPEN  gatesim      22 of 24, core_reset on both netlists (section 5)

Own scripts in ``make signoff`` on both final databases:

::

   flat timing     FAIL: skew 0.455 ns at slow in func mode against 0.300
                   (u_core_reset.u_sync.sync_out_reg to
                   u_tile2/u_vec.n_valid_reg), 0.233 ns at fast; setup
                   +0.136 ns, hold +0.023 ns, met in every mode
   drop            PASS: 1.65% VDD, 1.34% VSS at the tile's cells (estimate)
   scan shift      PASS: 22 chains, 0 wrong, 0 unknown
   floorplan       OPEN: utilization tile 51.7%, top 45.4% on the final
                   databases (46.9% and 43.5% placed); slices PASS
   four-state      PASS: 4,662 edges, 103 accesses, no error
   bad inputs      own cases 4 of 4, four-state cases 4 of 4 rejected

The run took 100 minutes from its start to the end of the own scripts
(02:28). R23's -0.100 ns flat setup path from the hub into u_tile3 is met
in this layout. Not run: the top's DRC with the kit's extra rules, density
at either level, and a whole ``make signoff`` with the corrected order of
its sign-off runs.
