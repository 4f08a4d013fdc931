=====================================
R1 and R2: first tile synthesis
=====================================

The first synthesis of the complete tile RTL used ``NUM_REGS`` = 12, the
planned value. The flow's synthesis reported the lines below.

::

   cells without synthesis buffers: 44840
   standard-cell area:              587584 um2
   Chip area for module '\vsp_tile': 662728.840200
     of which used for sequential elements: 241122.873600 (36.38%)

The plan had about 18,000 cells a tile. The register file alone held 1,152
flip-flops with two read ports, and the arithmetic units about 22,000 cells
after the flow's delay-oriented mapping. The requirements set the register
count as the sizing parameter, so ``NUM_REGS`` was set to 8, the lowest value
of its range, which the reference program still fits. The testbench reads the
value from STATUS and passed with 8, 12 and 16.

Global placement of that netlist (R2) gave a worst slack of -0.611 ns, on a
path from ``u_vec.e1_product[0][33]_reg`` to ``u_vec.e2_carry[3][24]_reg``
through a NAND3 driving 0.119 pF with a 1.6 ns slew. The path was repaired
by the placement stage's buffering rather than by an RTL change.

========================  ============  ============
Figure                    R1 (12 regs)  R3 (8 regs)
========================  ============  ============
Cells without buffers     44,840        36,880
Area without buffers      587,584 um2   510,419 um2
Flip-flops                --            4,538
========================  ============  ============

The tile stays well above the plan's 18,000 cells. No function was cut to
reach it.
