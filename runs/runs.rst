=====================================
Bayou-VSP run table
=====================================

1. Runs
=======

Every run that decided something is listed in the table below, newest
last. Slacks are setup at the slow corner (1.08 V, 125 C) with 5% derate
and 0.22 ns of uncertainty, on the parasitics of the stage (the placement
estimate, the global route's estimate at the global route, and the
extraction after the detailed route). Hold is
the worst of both corners. Hold, overflow and DRC are not measured before
the clock tree and routing, so those columns are empty until then. DRC
counts the detailed router's markers where a route was stopped. Area is the
standard-cell area without synthesis buffers. From R15 on, the estimates
before extraction take Metal3's and Metal5's capacitance fitted to the
kit's extraction and scale every layer by the corner's RC factor, so R15's
global-route slacks are not comparable with earlier ones (R14's tile read
-0.126 ns on the platform's values and -0.762 ns on the fitted ones).

====  =============================  =========  ========  ========  =========  =================  ======  ==========
Run   Level and commit               Stage      WNS (ns)  TNS (ns)  Hold (ns)  Overflow (gcells)  DRC     Area (um2)
====  =============================  =========  ========  ========  =========  =================  ======  ==========
R1    ``vsp_tile``, ``NUM_REGS`` 12  synthesis  --        --        --         --                 --      587,584
R2    ``vsp_tile``, ``NUM_REGS`` 12  global     -0.611    --        --         --                 --      587,584
                                     placement
R3    ``vsp_tile``, 709da34          placement  -0.075    -0.118    --         --                 --      510,419
R4    ``vsp_top``, first floorplan   placement  -0.857    --        --         19,642             --      --
R5    ``vsp_top``, 709da34           placement  -0.027    -0.027    --         5,374              --      147,939
R6    ``vsp_tile``, 092de96          clock      -0.008    -0.008    0.039      --                 --      --
                                     tree
R7    ``vsp_tile``, 092de96          global     -1.845    -226.302  -0.019     --                 --      --
                                     route
R8    ``vsp_tile``, 1e290bc          global     -0.065    -0.150    0.050      0                  --      --
                                     route
R8    ``vsp_tile``, 1e290bc          detailed   --        --        --         --                 341     --
                                     route,
                                     stopped
R9    ``vsp_top``, row swap          global     -0.407    --        -0.044     0                  --      --
                                     route
R9    ``vsp_top``, row swap          detailed   --        --        --         --                 82      --
                                     route,
                                     stopped
R10   ``vsp_tile``, cf6e4d9          global     -0.003    -0.003    0.050      0                  --      --
                                     route
R11   ``vsp_top``, cf6e4d9           global     -0.535    -12.318   -0.066     0                  --      --
                                     route
R12   ``vsp_tile``, 6b49c8b          global     -0.004    -0.008    0.050      0                  --      --
                                     route
R12   ``vsp_tile``, 6b49c8b          detailed   --        --        --         --                 903     --
                                     route,
                                     stopped
R13a  ``vsp_top``, spine blockage    global     -2.192    -74.456   0.013      0                  --      --
                                     route
R13   ``vsp_top``, 2c5d74c           global     -0.256    -2.027    -0.086     0                  --      --
                                     route
R13   ``vsp_top``, 2c5d74c           detailed   -0.845    -38.114   0.013      --                 0       --
                                     route
R13   ``vsp_top``, 68ae7c7           ECO and    0.006     0.000     0.051      --                 0       --
                                     final
R14a  ``vsp_tile``, taller, 0.5 and  global     -1.409    -277.556  0.035      0                  --      --
      0.15 on Metal2 and Metal3      route
R14   ``vsp_tile``, 1018e82          global     -0.126    -0.744    0.051      0                  --      --
                                     route
R14a  ``vsp_top``, one repair round  global     -1.964    -9.580    -0.163     0                  --      --
                                     route
R14b  ``vsp_top``, two rounds        global     -0.003    -0.003    -0.116     0                  --      --
                                     route
R14   ``vsp_top``, ed0b736           global     0.002     0.000     -0.147     0                  --      --
                                     route
R14   ``vsp_top``, ed0b736           detailed   --        --        --         --                 0       --
                                     route
R15   ``vsp_tile``, c3e4fa8          global     -0.612    -8.687    0.050      1                  --      --
                                     route
R15a  ``vsp_top``, margin 50%        global     -4.707    -176.889  0.050      not                --      --
                                     route                                     counted
R15c  ``vsp_top``, 0.1 on Metal3     global     -2.207    -49.259   0.050      7                  --      --
      and Metal4                     route
R15b  ``vsp_top``, 822c529           global     -0.203    -6.727    0.026      0                  --      --
                                     route
R16   ``vsp_tile``, six sites of     global     -7.721    -1034.4   -0.269     1                  --      --
      padding (dfc1466)              route,
                                     stopped
R16b  ``vsp_tile``, Metal3 0.0       global     -1.713    -600.571  --         --                 --      --
                                     route,
                                     stopped
R16c  ``vsp_tile``, 2438f3f          global     -0.021    -0.021    0.050      0                  --      --
                                     route
R16c  ``vsp_tile``, 2438f3f          detailed   --        --        --         --                 2,128   --
                                     route
R16   ``vsp_top``, 5b79467           global     -0.215    -4.081    0.050      0                  --      --
                                     route
R16   ``vsp_top``, 5b79467           detailed   --        --        --         --                 0       --
                                     route
R16   ``vsp_top``, 5b79467           ECO and    -0.134    -0.216    0.027      --                 0       --
                                     final
R17   ``vsp_tile``, table bits       synthesis  --        --        --         --                 --      525,716
      apart (f47eeef)
R17   ``vsp_tile``, f47eeef          global     -0.411    -10.737   0.050      0                  --      --
                                     route
R17   ``vsp_tile``, f47eeef          detailed   --        --        --         --                 651     --
                                     route
R17   ``vsp_tile``, f47eeef          ECO and    -0.530    -16.560   0.051      --                 900     --
                                     final
R18   ``vsp_tile``, 9ead1df          synthesis  --        --        --         --                 --      524,058
R18   ``vsp_tile``, 9ead1df          global     -0.660    -11.045   0.050      0                  --      --
                                     route
R18b  ``vsp_tile``, routability-     global     --        --        --         518                --      --
      driven placement               route,
                                     stopped
R18c  ``vsp_tile``, sequencer cones  global     -0.608    -11.091   0.051      0                  --      --
      padded                         route
R18   ``vsp_tile``, 8e03102          detailed   --        --        --         --                 644     --
                                     route
R18   ``vsp_tile``, 0b60152          ECO        -0.697    -10.894   0.029      --                 644     --
                                     (passed
                                     on) and
                                     final
R18   ``vsp_top``, 6d6a117 (R16's    ECO and    0.006     0.000     0.025      --                 0       --
      route, R17's tile views)       final
R18   ``vsp_top``, 0b60152 (R16's    ECO and    -0.109    -0.135    0.025      --                 0       --
      route, R18's tile views)       final
R19   ``vsp_tile``, 6adbd02 (R18's   detailed   --        --        --         --                 66      --
      first pass, second pass)       route,
                                     second
                                     pass
R19   ``vsp_tile``, 2fb8f5b          ECO        -0.690    -10.873   met        --                 66      --
                                     (passed
                                     on) and
                                     final
R19   ``vsp_top``, 2fb8f5b (R16's    ECO and    -0.021    --        0.038      --                 0       --
      route, R19's tile views)       final
R20   ``vsp_tile``, 2fb8f5b, clean   global     -0.660    -11.045   0.050      0                  --      --
      checkout                       route
R20   ``vsp_tile``, 487ee54, clean   detailed   --        --        --         --                 66      --
      checkout (both passes)         route
R20   ``vsp_tile``, band blockage    global     -0.444    -7.133    0.050      0                  --      --
      (1c1bdf1)                      route
R20   ``vsp_tile``, band blockage    detailed   --        --        --         --                 441     --
      (1c1bdf1)                      route,
                                     first
                                     pass
R21   ``vsp_tile``, 0095701, clean   global     -0.444    -7.133    0.050      0                  --      --
      checkout, ``make signoff``     route
R21   ``vsp_tile``, 0095701, clean   detailed   --        --        --         --                 91      --
      checkout, ``make signoff``     route,
                                     both
                                     passes
R21   ``vsp_tile``, 0095701, clean   ECO        -0.347    -2.945    0.011      --                 91      717,466
      checkout, ``make signoff``     (passed
                                     on) and
                                     final
R22   ``vsp_tile``, 908ca29,         global     -0.312    -3.789    0.050      0                  --      --
      448 rows                       route
R22   ``vsp_tile``, 908ca29          detailed   --        --        --         --                 0       --
                                     route
R22   ``vsp_tile``, 908ca29          ECO and    -0.178    -0.178    0.016      --                 0       --
                                     final
R22   ``vsp_tile``, 5f76d76, ECO     ECO and    0.256     0.000     0.016      --                 0       712,714
      buffering, 0.25 ns margin      final
R22   ``vsp_top``, 69c7f5b, SRAM     global     -0.509    -40.326   0.050      0                  --      --
      clocks on leaves               route
R22   ``vsp_top``, 482dc46           global     -0.216    -5.430    0.051      0                  --      --
                                     route
R22   ``vsp_top``, 482dc46           detailed   --        --        --         --                 41      --
                                     route,
                                     stopped
R23   ``vsp_top``, 21a56aa, spine    clock      -0.277    -2.346    0.041      --                 --      --
      257.04 um                      tree
R23   ``vsp_top``, 21a56aa           global     -0.400    -2.559    0.050      0                  --      --
                                     route
R23   ``vsp_top``, 21a56aa           detailed   --        --        --         --                 0       --
                                     route
R23   ``vsp_top``, 21a56aa           ECO and    0.043     0.000     0.034      --                 0       288,593
                                     final
R23   ``vsp_top``, 218db89, ECO      ECO and    0.057     0.000     0.032      --                 0       287,642
      delays early registers         final
R24   ``vsp_tile``, e685893, empty   global     -0.312    -3.789    0.050      0                  --      --
      build folder                   route
R24   ``vsp_tile``, e685893          ECO and    0.256     0.000     0.016      --                 0       712,714
                                     final
R24   ``vsp_top``, d5df1b7, RTL      global     -0.611    -37.820   0.050      0                  --      --
      repairs                        route
R24   ``vsp_top``, d5df1b7           ECO and    -0.338    -0.601    0.013      --                 0       --
                                     final
R24   ``vsp_top``, 421fe4b, ready    clock      0.047     0.000     0.028      --                 --      --
      mux, ECO buffering             tree
R24   ``vsp_top``, 421fe4b           global     0.001     0.000     0.050      0                  --      --
                                     route
R24   ``vsp_top``, 421fe4b           detailed   --        --        --         --                 0       --
                                     route
R24   ``vsp_top``, 421fe4b           ECO and    0.136     0.000     0.023      --                 0       281,796
                                     final
R25   ``vsp_tile``, 21c3350, empty   global     -0.312    -3.789    0.050      0                  --      --
      build folder                   route
R25   ``vsp_tile``, 21c3350          ECO and    0.256     0.000     0.016      --                 0       712,742
                                     final
R25   ``vsp_top``, 21c3350, SRAM     global     0.002     0.000     0.050      0                  --      --
      input diodes                   route
R25   ``vsp_top``, 21c3350           ECO and    0.115     0.000     -0.033     --                 0       --
                                     final
R25   ``vsp_top``, 2054ba4, hold     ECO and    0.115     0.000     0.050      --                 0       285,926
      round after the ECO            final
R26   ``vsp_top``, ef460e4, tile     global     0.002     0.000     0.050      0                  --      --
      abstract with antennas         route
R26   ``vsp_top``, ef460e4, near-    ECO and    0.063     0.000     0.021      --                 0       286,131
      limit diodes after the ECO     final
====  =============================  =========  ========  ========  =========  =================  ======  ==========

2. Records
==========

The records of the runs are the following files.

===  ============================================
Run  Record
===  ============================================
R1   ``r1_tile_synthesis.rst``
R2   ``r1_tile_synthesis.rst``
R3   ``r3_tile_placement.rst``
R4   ``r5_top_placement.rst``
R5   ``r5_top_placement.rst``
R6   ``r6_tile_clock_tree.rst``
R7   ``r6_tile_clock_tree.rst``
R8   ``r8_tile_route.rst``
R9   ``r9_top_route.rst``
R10  ``r10_tile_padding.rst``
R11  ``r11_top_tile_views.rst``
R12  ``r12_tile_route.rst``
R13  ``r13_top_route.rst``
R14  ``r14_taller_tile.rst``
R15  ``r15_fitted_estimate.rst``
R16  ``r16_tile_density_top_gap.rst``
R17  ``r17_table_bits.rst`` (and R16's top)
R18  ``r18_rtl_check_eco.rst``
R19  ``r19_second_pass_boundary.rst``
R20  ``r20_clean_checkout_band.rst``
R21  ``r21_make_signoff.rst``
R22  ``r22_taller_tile.rst``
R23  ``r23_taller_spine.rst``
R24  ``r24_rtl_repairs.rst``
R25  ``r25_antenna_diodes.rst``
R26  ``r26_abstract_antennas.rst``
===  ============================================
