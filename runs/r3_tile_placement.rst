=====================================
R3: tile placement
=====================================

The tile was placed with ``NUM_REGS`` = 8 on a core of 818.40 x 1,232.28 um (die 820.32 x 1,239.84 um)
(``make tile-place``, 4 threads). The register file, operand and pipeline
registers were placed in their bit-slice columns before the logic and fixed.
The reports gave the lines below.

::

   wns max -0.075
   tns max -0.118
   north    1884 flip-flops
   s         282 flip-flops
   x         593 flip-flops   (also y, z and w)

The worst path runs from ``u_vec.e1_product_shift[0][0]_reg`` to
``u_vec.e2_sum[1][23]_reg``, the E1-to-E2 alignment and sum, which crosses
the column boundary between x and y. Utilization was 57.8% at the start of
placement and 61.5% after repair.

=====================  ==========  ==========
Figure                 R2          R3
=====================  ==========  ==========
WNS (ns)               -0.611      -0.075
TNS (ns)               --          -0.118
Placed cells           --          42,608
=====================  ==========  ==========

Not checked at this stage: hold, clock tree, routing and the slice check on
a routed database.
