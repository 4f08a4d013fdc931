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

The worst slack by stage, found by endpoint groups on the placed database
with placement parasitics, is listed in the table below. A stage is named
by the registers that capture its logic.

=============================  =========  ================
Stage (capturing registers)    Endpoints  Worst slack (ns)
=============================  =========  ================
I (``u_sequencer``)            150        0.334
O (``u_operand``)              320        0.025
M1 (``u_vec.m2_*``)            379        -0.024
M2 (``u_vec.e1_*``)            291        0.639
E1 (``u_vec.e2_*``)            310        -0.075
E2 (``u_vec.n_*``)             246        0.266
N (``u_vec.out_*``)            101        0.035
Scalar unit, all stages        239        0.042
Instruction queue              550        0.163
Constant buffer                811        0.244
Register file                  768        1.661
=============================  =========  ================

Not checked at this stage: hold, clock tree, routing and the slice check on
a routed database.
