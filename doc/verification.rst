=====================================
Bayou-VSP verification
=====================================

1. Testbench
============

The array is verified at the top level by one self-checking testbench
(module ``vsp_tb``) with ``vsp_top`` instantiated once as ``dut``. The bench
drives and reads the top's ports only. It uses no DPI, writes no files,
overrides no parameter and looks at no internal signal. The tiles are
verified where they stand inside the top, with the same bench.

The bench is written from the specification and the interface document. Its
parts are listed in the table below.

===================  ===========================================================
Part                 Contents
===================  ===========================================================
``vsp_tb``           Clocks, the design and the start of the run
``vsp_tb_if``        Port signals between the design and the bench
``vsp_bench_pkg``    Class ``vsp_bench``: vertex driver, output monitor,
                     register-port host, draws, the 12 tests and their checks
``vsp_model_pkg``    Reference model (section 3)
===================  ===========================================================

``clk`` runs at the period given by ``+period_ns`` (7.5 ns by default).
``pclk`` has a period of 19.988 ns and starts 3.1 ns after ``clk``, so its
phase against ``clk`` drifts through the run and register accesses meet the
core in varying phases. Both resets fall 1 ns after time zero, so that every
asynchronous reset at the pins sees an edge. ``prst_n`` is released at
97.3 ns and ``rst_n`` at 109.2 ns, after which STATUS is read to learn
``NUM_REGS``. ``scan_en`` and ``scan_in`` are tied low.

A run passes when its last line is ``BENCH PASS``. Any mismatch prints an
error, and the run then ends with ``BENCH FAIL``. A watchdog of
1,000,000 ns plus 100,000 clock periods ends a run that hangs, and every
wait for a draw or an acknowledge has its own time-out.

1.1 Checks on every run
-----------------------

The monitor runs on every ``clk`` edge and the port checker on every
``pclk`` edge. The checks they make in every run are listed in the table
below.

========================================  ==================================================
Port behaviour                            Check
========================================  ==================================================
Output beats                              Compared in order with the model's beats, one
                                          vertex after another, every bit
``vout_valid`` and ``vout_data``          Held, unchanged, until the beat is accepted
``vout_valid`` with nothing expected      Error
``vin_ready`` after the draw's last beat  Must stay low
``vin_ready`` and ``vout_valid``          Low while ``rst_n`` is low
``reg_ack``                               Rises only for a request, never falls while
                                          ``reg_req`` is high, and is low during a
                                          peripheral reset
End of every draw                         STATUS.RUNNING is clear, the sticky bits and the
                                          FAULT bits are as expected, and VERTICES_OUT and
                                          DRAW read the vertex count
========================================  ==================================================

Between draws the driver offers random beats on ``vin_`` with
``vin_valid`` high, so a beat taken while no draw runs is caught.

2. Runs
=======

The bench has 12 runs, listed in the design description of the top. The
table below gives what each covers. All 12 together simulate about 1.1 ms
and take about 6 s of simulation in the sign-off bench stage.

==========================  ============================================================
Run                         Coverage
==========================  ============================================================
``+test=workload``          Transform-and-light program of 16 words and 12 constants,
                            256 vertices of three inputs and three outputs. Gives the
                            throughput figure (section 4.1)
``+test=random``            Two runs, ``+seed=1`` and ``+seed=2``, of eight
                            straight-line programs of 6 to 30 words at random
                            addresses. Operations, masks, swizzles, negation, operand
                            selects and both slots are random, with the reserved
                            codes, out-of-range registers and the reserved flow code.
                            Every register is preloaded and drained, 10 vertices a
                            program, with input gaps and output stalls in two of them
``+test=arith``             Sums and products on edge values, cancellation, terms far
                            apart, rounding ties, saturation and flush, with two
                            constant sets. Three MAD vertices whose product nearly
                            cancels the added term in the w lane. Compares, MIN and MAX
                            on equal, negated and signed-zero pairs. The four scalar
                            functions on corner inputs, with both slots writing one
                            register
``+test=conflicts``         Four tiles on two loop paths that read different constants
                            of one bank and share others, and a stream of independent
                            words on one bank. Each draw is timed against a loose bound
                            (section 8)
``+test=flow``              Branches on each condition code, calls, nested loops, the
                            longest loop count, CALL and LOOP sharing the stack, END as
                            a branch target at odd and even addresses, a full stack by
                            CALL and by LOOP, RET and ENDLOOP on an empty stack, and
                            sequential execution past address 511. A lone scalar-only
                            END at address 511. Fault flags cleared by the next thread
``+test=regport``           Reset values, unmapped and read-only addresses, walking ones
                            on the settings, held instruction halves and constant
                            components, faults on every tile and their clearing bit by
                            bit, writes dropped during a draw, settings that do not fit
                            and settings that fit exactly, the DRAW upper bits, and the
                            sticky bits
``+test=core_reset``        Core resets cutting IMEM high-half and CONST w writes, twice
                            in every ``clk`` cycle up to the acknowledge (once 0.45 to
                            0.75 ns after the edge), then a draw through the cut words
                            and constants. Core resets in the middle of a draw, during
                            a STATUS read and during a waiting access, in both phases
                            of an access (STATUS value checked), ending just before an
                            access, and while every tile fetches constants. Stores keep
                            their contents. Both resets with the synchronizers bypassed
                            by ``test_mode``
``+test=periph_reset``      40 peripheral resets during a streaming draw with output
                            stalls, and 30 ENTRY writes with a peripheral reset during
                            each. A cut write must land whole or not at all
``+test=backpressure``      Input gaps, output stalls and long output holds, with
                            VERTICES_OUT read during the draw. It must never fall and
                            never pass the vertices taken. A sender that offers a beat
                            only in the cycle after it saw ``vin_ready`` high, on a
                            one-beat draw and on 40 vertices whose last beats wait for
                            slots after both buffers filled. ``vin_ready`` must not
                            fall after a high cycle with no beat taken
``+test=drain_overlap``     Output registers that overlap the next vertex's input
                            registers, identical ranges, a program that does no work,
                            and every register in and out
``+test=latency``           Dependent chains of vec4 and scalar words, independent words
                            that name a pending register without reading it, and a lone
                            END at the top of the store (sections 4.2 and 4.3)
==========================  ============================================================

3. Reference model
==================

The model is written from the specification alone and shares no code or
tables with the RTL. It runs at instruction level and has no notion of
cycles. Its parts are listed in the table below.

=====================  =============================================================
Part                   Function
=====================  =============================================================
Assembler              Builds words from named fields, swizzles and branch
                       conditions
Formats                FP32 to FP24 rounding, exact FP24 to FP32, and conversion
                       from real numbers for test data
Sums and products      Exact terms, truncation of each term to a multiple of
                       2^(L-30), exact addition and one rounding to 17 bits, with
                       saturation and flush
Compares               Real-number compare with all zeros equal. MIN and MAX return
                       A when the operands are equal
Scalar functions       Tables R, Q0, Q1, E and G computed from real arithmetic and
                       rounded to nearest, and the interpolation and reductions of
                       each function
Tile model             Instruction store, constant store, registers, condition
                       codes, the four-entry stack, faults, and counts of words and
                       jumps for each thread
Draw model             Forgets the registers, preloads the inputs, runs the thread
                       from ENTRY and reads the outputs
Random numbers         xorshift64* generator seeded by ``+seed``, independent of
                       the simulator's own seed
=====================  =============================================================

Each register component and condition code carries a known flag, which
follows the value through every operation. A vertex starts with every
register unknown, because the bench cannot tell which tile ran the previous
vertex. A vertex whose output is not fully known, or which branches on an
unknown condition code, stops the run with an error in the model before it
is sent to the design.

4. Measured figures
===================

4.1 Throughput
--------------

The throughput figure is measured in the ``workload`` run. It is the number
of ``clk`` cycles from the first accepted input beat to the last accepted
output beat, divided by the 256 vertices of the draw, with no input gaps and
no output stalls. The run prints it as ``FIGURE cycles_per_vertex``, which
sign-off records as ``bench_cycles_per_vertex``. The run fails above 24.0.
The measured value is 20.36 cycles a vertex.

The requirements set the throughput target on the reference
transform-and-light program, which is the program of the ``workload`` run.
It takes the position in R0, the normal in R1 and the base colour in R2. It
gives the clip position in R3, the lit colour in R4 and the projected
position in R5 (x, y and z divided by w, and 1/w in w). The draw is set up
with ENTRY 0x000, IN_MAP 0x030 (IN_BASE 0, IN_COUNT 3) and OUT_MAP 0x033
(OUT_BASE 3, OUT_COUNT 3). The words of the program are listed in the table
below, where Cn is the constant at address n.

=======  ======================  =========================================================
Address  Word                    Operation
=======  ======================  =========================================================
0        ``0x5030800801393908``  DP3 of R1 and C4 into R6.x (normal, first row)
1        ``0x5031000801793908``  DP3 of R1 and C5 into R6.y
2        ``0x5032000801B93908``  DP3 of R1 and C6 into R6.z
3        ``0x3013801002F93908``  ADD of R2 and C11 into R2.xyz (ambient added to the
                                 base colour)
4        ``0x6018800000393908``  DP4 of R0 and C0 into R3.x (clip position)
5        ``0x6019000000793908``  DP4 of R0 and C1 into R3.y
6        ``0x601A000000B93908``  DP4 of R0 and C2 into R3.z
7        ``0x601C000000F93908``  DP4 of R0 and C3 into R3.w
8        ``0x5038803300393900``  DP3 of R6 and R6 into R7.x (squared length of the normal)
9        ``0x1424391380393904``  MOV of R2 into R4.w, with RSQ of R7.x into R7.y
10       ``0x2033803380391540``  MUL of R6 by R7.yyyy into R6.xyz (normal made unit)
11       ``0x5038AC3181F9390F``  DP3 of R6 and C7 into R7.x (normal against the light),
                                 with RCP of R3.w into R5.w
12       ``0x8038803802003908``  MAX of R7.xxxx and C8 into R7.x (negative values to zero)
13       ``0x202B801A80393FC0``  MUL of R3 by R5.wwww into R5.xyz (projected position)
14       ``0x4023803902403908``  MAD of R7.xxxx by C9 plus R2 into R4.xyz (diffuse light)
15       ``0x7323802002B93908``  MIN of R4 and C10 into R4.xyz (colour limited to 1.0),
                                 and END
=======  ======================  =========================================================

The constants are listed in the table below. Each component is written as
the FP32 form of the FP24 value nearest the number given.

=======  =====  =====  =====  =====  ===========================================
Address  x      y      z      w      Use
=======  =====  =====  =====  =====  ===========================================
0        1.2    0.0    0.3    0.1    Clip transform, first row
1        0.0    1.6    -0.2   0.4    Clip transform, second row
2        0.1    0.2    -1.01  2.5    Clip transform, third row
3        0.05   -0.02  -0.3   6.0    Clip transform, fourth row
4        0.96   0.0    0.28   0.0    Normal transform, first row
5        0.0    1.0    0.0    0.0    Normal transform, second row
6        -0.28  0.0    0.96   0.0    Normal transform, third row
7        0.267  0.534  0.802  0.0    Light direction
8        0.0    0.0    0.0    0.0    Lower limit of the light term
9        0.9    0.85   0.7    1.0    Diffuse colour
10       1.0    1.0    1.0    1.0    Upper limit of the colour
11       0.05   0.05   0.08   0.0    Ambient colour
=======  =====  =====  =====  =====  ===========================================

4.2 Dependent-issue bound
-------------------------

The dependent-issue bound is measured in the ``latency`` run. A chain
program moves R0 to R1 and then applies a number of links, each of which
reads R1 and writes it again, followed by END. The vec4 link is ADD, the
scalar link is RCP. Each program runs one vertex on every tile, and the time
of the draw is taken from the first accepted input beat to the last accepted
output beat. The cost of a link is the difference between chains of 16 and 4
links, divided by 12, so the fixed cost of the draw cancels. The limits and
results are listed in the table below.

+--------------------------------------------------+--------+--------------+
| Measurement                                      | Limit  | Result       |
+==================================================+========+==============+
| vec4 dependent link (cycles)                     | 10.0   | 6.00         |
+--------------------------------------------------+--------+--------------+
| Scalar dependent link (cycles)                   | 10.0   | 6.00         |
+--------------------------------------------------+--------+--------------+
| Independent word naming R1, four kinds (cycles): | 2.0    | 1.17 to 1.83 |
| RCP of R0 in the scalar slot with RA = R1, MOV   |        |              |
| of R0 with RB = R1, ADD of R0 and a constant     |        |              |
| with RB = R1, and NOP with RA = RB = R1          |        |              |
+--------------------------------------------------+--------+--------------+

4.3 End of the store
--------------------

A thread whose last word is at address 511 has no pair past the store to
wait for. The ``latency`` run times four one-vertex draws of a lone END at
address 250 and four at address 511, in turn, and fails unless the slowest
draw at 511 is faster than the fastest at 250. The measured times are 32 to
33 cycles at 250 and 27 to 28 cycles at 511. A tile that fetched past the
store measured 32 to 33 cycles at both.

5. Mutant analysis
==================

Sign-off draws mutants of the RTL and requires the bench to catch them. The
figures below come from the mutants run of the top configuration at this
commit, with its default seed:

   ``signoff run signoff/vsp_top.toml --only design,bench,mutants -j 6``

and from the same run of the tile configuration, which judges the four tile
instances where they stand in the top. The CI run on a clean clone of commit
099d6c8 gave the same scores and survivors.

The scores before and after the checks of this section are listed in the
table below. Mutants that a proof showed to change no output are replaced
and are not counted.

==========  =============  ==============  ==============
Level       Draw           Before          After
==========  =============  ==============  ==============
Top         All            27 of 30        28 of 30
Top         Control        20 of 20        20 of 20
Tile        All            29 of 30        30 of 30
Tile        Control        15 of 20        16 of 20
==========  =============  ==============  ==============

5.1 Top
-------

The survivors of the top configuration and their outcome are listed in the
table below.

====  ==========================================  =================================================
No.   Mutant                                      Outcome
====  ==========================================  =================================================
5     ``vsp_reg_front``: ``core_up`` stuck at 1   Caught by ``core_reset``. A STATUS read launched
      in the ``!core_up`` term of                 to the core just before a core reset was left
      ``answer_local`` for an access already      waiting until the reset ended and was then
      launched                                    answered by the core without CORE_RESET. The
                                                  run now checks the value of the STATUS reads
                                                  cut by a reset: CORE_RESET set when the reset
                                                  starts before ``reg_ack``, the core's value when
                                                  it starts after
6     ``vsp_const_prefetch`` of tile 3:           Not visible. The register's input is zero during
      ``const_req`` has no reset                  a reset, since no queue entry is valid and the
                                                  pair reply comes from a reset port register. The
                                                  reset synchronizer holds the core in reset for at
                                                  least two ``clk`` edges, so the register is
                                                  cleared by the first, while the arbiter's capture
                                                  registers are still held in reset
28    ``vsp_clock_gate`` of tile 1's constant-    Not visible in zero-delay simulation. Entry 3 is
      buffer entry 3: ``CLK`` pin inverted        written at the falling edge in the middle of the
                                                  load cycle instead of at its end, with the same
                                                  data and enable. No word reads the entry in that
                                                  half cycle, because its word issues in the load
                                                  cycle at the earliest and reads the buffer in O,
                                                  one cycle later. The change is a half-cycle
                                                  timing path, which static timing covers
====  ==========================================  =================================================

5.2 Tile
--------

The survivors of the tile configuration and their outcome are listed in the
table below.

====  ==========================================  =================================================
No.   Mutant                                      Outcome
====  ==========================================  =================================================
15    ``vsp_fp24_compound_adder`` of the w        Caught by ``arith``. Bit 4 of the sum less one
      lane's final add: ``group_generate[3]``     lost the carry out of the four lowest bits. It
      stuck at 0 in ``sum``                       matters only for a negative total whose rounding
                                                  or leading bit reaches bit 4, which random data
                                                  rarely gives. Three MAD vertices were found by
                                                  search in which R0.w times 1 + 2^-16 nearly
                                                  cancels R2.w
91    ``vsp_operand``: ``drain_valid`` has no     Not visible. Its input is the reset port register
      reset                                       of ``drain_req``, so the first edge of a reset
                                                  clears it, while the top's drain is held in reset
96    ``vsp_sequencer``: ``o_swen`` stuck at 0    Not visible at the top's ports. With a lone
      in ``o_busy``                               scalar-only word in O and nothing else in flight,
                                                  ``ctl_idle`` rises two cycles after issue instead
                                                  of nine. The top needs five cycles from
                                                  ``ctl_idle`` on the tile pins to the drain's
                                                  first register read, so that read falls in the
                                                  cycle of the scalar write in W and takes it from
                                                  the N-to-W bypass. The next preload comes ten
                                                  cycles after issue. The ``flow`` run keeps the
                                                  case (a lone scalar-only END at address 511),
                                                  which was traced to confirm the timing
97    ``vsp_operand``: ``scalar_valid`` has no    Not visible. Its input ``o_swen`` is reset, so the
      reset                                       first edge of a reset clears it, and the scalar
                                                  unit's stage valids are reset
100   ``vsp_fetch_queue``: ``!fetch_pair[8]``     Caught by ``latency``. The tile went on
      stuck at 1 in ``ready``                     requesting pairs past address 511, wrapping to
                                                  pair 0. The words were never issued, but the
                                                  tile waited for their replies before it reported
                                                  idle. The check of section 4.3 catches it
101   ``vsp_fetch_queue``: ``head_ptr`` has no    Not visible. Every thread starts with a redirect
      reset                                       that loads the pointer. Before the first start
                                                  nothing issues, since the thread is not running,
                                                  and no constant is requested, since no entry is
                                                  valid
====  ==========================================  =================================================

6. Code coverage
================

Sign-off measures line and branch coverage of the RTL over all 12 runs of
the bench together, and requires 90% of each. A module's instances count as
one. The tile configuration counts the tile's modules only, simulated where
they stand in the top. The figures below come from these runs on the RTL of
commit 1e290bc:

   ``signoff run signoff/vsp_top.toml --only coverage -j 3 --out build/cover-top``

   ``signoff run signoff/vsp_tile.toml --only coverage -j 3 --out build/cover-tile``

The results are listed in the table below.

==========  ======================  ======================
Level       Lines                   Branches
==========  ======================  ======================
Top         1178 of 1178 (100%)     454 of 454 (100%)
Tile        604 of 604 (100%)       241 of 241 (100%)
==========  ======================  ======================

Both runs report 8 points in constant functions (the table steps of the
scalar unit and the tree depth of the multiplier array), which are not
counted. The list of points that were not reached is empty at both
levels, so neither configuration has a ``[[coverage.exclude]]`` entry, and
no run was added for coverage. The bench already has the 12 runs that
sign-off allows, so a new case must go into an existing run.

Line and branch coverage says that every statement and every arm ran at
least once in some run. It says nothing of expressions, toggles, or whether
the result of that arm reached a checked output, which is what the mutant
analysis of section 5 measures.

7. Four-state simulation
========================

7.1 Purpose and setup
---------------------

The netlists are simulated in Icarus Verilog, which keeps unknown values,
to show that no control output of the top is unknown once the resets have
acted. The kit's flip-flop models start unknown and are not initialized, and
the SRAM models start with unknown contents and read data. The testbench is
module ``vsp_xprop_tb``, which is separate from the sign-off bench, and the
run is started by:

   ``make xprop``

``XPROP_STAGE`` chooses the netlists of both levels (``1_synth`` by default,
``6_place``, ``final``), ``XPROP_TILE_STAGE`` the tile's alone, and
``XPROP_TOP`` and ``XPROP_TILE`` name netlist files directly. The
simulation uses the kit's standard-cell models and the functional view of
its SRAM models (``FUNCTIONAL`` defined). It has no delays, since Icarus
ignores the models' specify blocks without ``-gspecify``.

Every buffer adds one step to a zero-delay simulation, so a flip-flop behind
a clock tree takes its edge after the data that flip-flops nearer the root
have already launched. For that reason ``scripts/xprop.sh`` joins the output
net of each clock-tree buffer (instances ``clkbuf_*`` and ``delaybuf_*``,
and the top ECO's delay buffers ``skewbuf_*`` and ``earlybuf_*``) to its
input before compiling, and prints how many it joined. The clock gates
are kept. Without the join, the tile netlist after global routing lost the
vertex of section 7.2 (no output beat, and STATUS.RUNNING stayed set). With
the ECO's delay buffers left out of it, run R23's final netlists gave 1,605
errors, unknown tile control pins from 21,806 ns on. Where the joined name
is escaped and the name it replaces is not, a space follows it, since an
escaped name ends at white space.

7.2 Stimulus
------------

``clk`` runs at 7.5 ns and ``pclk`` at 20 ns, starting 3.1 ns after
``clk``. Both resets fall at 1 ns. ``prst_n`` is released at 96.3 ns and
``rst_n`` at 109.2 ns, so the core reset lasts 14 ``clk`` cycles before its
synchronizer. ``scan_en`` and ``scan_in`` are held at 0, and ``test_mode``
is raised only in phase 6. The phases of the run are listed in the table
below.

=====  ================================================================
Phase  Stimulus
=====  ================================================================
1      300 idle ``clk`` cycles. ``vout_ready`` toggles, and in the last
       100 a beat is offered on ``vin_`` every other cycle
2      Reads of every register and of two unmapped addresses, writes and
       read-back of ENTRY, IN_MAP and OUT_MAP, a constant write, reads of
       both stores, a DRAW write of zero and one with settings that do not
       fit, and the clearing of ERR_SETTINGS
3      200 idle cycles, with a beat offered on ``vin_`` every other cycle
4      A program of 24 words at address 8 (MOV R1 from R0 with END,
       followed by END words), and a draw of one vertex with one input and
       one output. The output beat must equal the input beat
5      100 idle cycles as in phase 3
6      ``test_mode`` rises with the core running, ``rst_n`` is pulsed low
       for 120 ns through the bypass, and STATUS is read after 100 idle
       cycles, again after ``test_mode`` falls. CORE_RESET must be clear
=====  ================================================================

The program is followed by END words because the tile fetches ahead of
issue. An unknown word in its queue would make its constant request
unknown, which a written store never gives. The run makes 103 register
accesses and checks about 4,660 clock edges.

7.3 Checks
----------

The checks are listed in the table below. The tile pins are checked as well
as the top's ports, because an unknown tile handshake reaches the ports only
once a draw runs.

==============  ==================================================================
Signals         Check
==============  ==================================================================
Top handshakes  ``vin_ready``, ``vout_valid`` and ``reg_ack`` are 0 or 1 at every
                ``clk`` and ``pclk`` edge from the first ``clk`` edge after the
                resets fall
Tile pins       ``fetch_req``, ``const_req``, ``drain_valid``, ``ctl_idle`` and
                ``ctl_fault`` of each tile are 0 or 1 at the same edges
Read data       ``reg_rdata`` has every bit 0 or 1 when ``reg_ack`` rises for a
                read, and equals the expected value
Acknowledge     ``reg_ack`` rises within 200 ``pclk`` cycles of each request and
                falls after it
Idle ports      No beat is taken on ``vin_``, and ``vout_valid`` stays low, while
                no draw runs
Draw            The beat is taken and the output beat arrives within 400 cycles,
                and STATUS and VERTICES_OUT show the draw finished
==============  ==================================================================

``vout_data`` is compared only in phase 4, and ``scan_out`` is not checked. A
run passes when its last verdict line is ``XPROP PASS``. ``scripts/xprop.sh``
fails (exit 2) when a tool, netlist or model is missing, when compilation
fails, when the simulation runs out of its time limit, or when no verdict is
printed.

7.4 Bad inputs
--------------

The bad inputs are ``sed`` patches in ``tests/cases/``, applied to a copy of
the netlist of the level that begins the file's name. The first three tie
the reset pin of one register high, so that the register keeps its unknown
start value, and the fourth cuts the core reset's test bypass.
``make xprop-cases`` requires every case to end in ``XPROP FAIL``, and
fails if a patch changes nothing. The cases are listed in the table below.

==================================  ==============================  =====================================
Case                                Register without reset          First error printed
==================================  ==============================  =====================================
``vsp_top.xprop_vout_valid.sed``    ``u_drain.vout_valid_reg``      ``vout_valid x`` at the ``clk`` edge
                                                                    of 3.8 ns
``vsp_top.xprop_err_write.sed``     ``u_reg_core.err_write_reg``    ``reg_rdata 0008000X`` for the first
                                                                    STATUS read
``vsp_tile.xprop_fault.sed``        ``u_sequencer.fault_reg``       ``ctl_fault`` of every tile unknown
                                                                    at the ``clk`` edge of 3.8 ns
``vsp_top.xprop_test_reset.sed``    Core reset held low while       ``register 000 reads 00080100`` in
                                    ``test_mode`` is high           phase 6
==================================  ==============================  =====================================

7.5 Results
-----------

The runs made and their results are listed in the table below. The
netlists are those in ``build/`` at the time of the runs. The placed ones
and the tile's netlist after global routing (``8_grt``, 1201 clock-tree
buffers joined) come from flow runs that have no run record yet. Those
runs ended with phase 5, since phase 6 and its bad input were added for
run R24, whose final netlists give the last two rows (``make signoff``).
Each simulation of a synthesized, placed or global-routed netlist took
about 40 s on one core.

=============================================================================  =======  =======  ======  ===============
Command                                                                        Top      Tile     Result  Edges checked
=============================================================================  =======  =======  ======  ===============
``make xprop``                                                                 1_synth  1_synth  Pass    4300, no error
``make xprop XPROP_STAGE=6_place``                                             6_place  6_place  Pass    4300, no error
``make xprop XPROP_TILE_STAGE=8_grt``                                          1_synth  8_grt    Pass    4300, no error
``make xprop XPROP_TOP=build/vsp_top/6_place.v XPROP_TILE_STAGE=8_grt``        6_place  8_grt    Pass    4300, no error
``make xprop-cases``                                                           1_synth  1_synth  Pass    3 of 3 rejected
``make xprop-cases XPROP_TOP=build/vsp_top/6_place.v XPROP_TILE_STAGE=8_grt``  6_place  8_grt    Pass    3 of 3 rejected
``make xprop XPROP_STAGE=final``                                               final    final    Pass    4662, no error
``make xprop-cases XPROP_STAGE=final``                                         final    final    Pass    4 of 4 rejected
=============================================================================  =======  =======  ======  ===============

Only one vertex runs, and its program is a single MOV, so the arithmetic,
constant fetch and flow control carry no known operands, and three of the
four tiles stay idle. A peripheral reset alone, ``test_mode`` and scan
shift are not simulated with unknown values.

8. Known weaknesses
===================

The bench has the following known weaknesses.

* The arbiter fairness bound in the ``conflicts`` run is loose. A draw may
  take a quarter of the summed thread costs, plus twice the largest thread
  cost, plus 200 cycles, where a thread costs 10 cycles a word, 12 a jump and
  60 more. An arbiter far worse than four rounds would pass. The four-round
  bound is checked only by the assertion in the arbiter.
* The dependent-link limit is 10 cycles, although the specification gives 6.
  A link of 7 to 9 cycles would pass.
* The model has no cycle timing. Latency is checked only as the differences
  of sections 4.2 and 4.3, so a slower pipeline that keeps those differences
  passes unless it costs throughput.
* Registers kept between threads are not checked, because the bench cannot
  tell which tile ran the previous vertex. Every output must be preloaded or
  written by its own thread.
* The tile pins are not observed. A tile-level fault that the top's timing
  hides, such as survivor 96, passes.
* Random programs are straight-line code. Flow control is covered only by
  the directed programs of the ``flow``, ``conflicts`` and ``regport`` runs.
* Only ENTRY writes are checked for landing whole or not at all when cut by
  a peripheral reset. Cut store writes are not checked.
* A store write cut by a core reset is judged by the assertions at the
  store SRAMs' pins (``vsp_fetch_copy`` and ``vsp_const_store``), which fail
  when an enable, write strobe or row changes between ``clk`` edges. The
  simulation has no delays, so the row that a macro would take is not
  simulated.
* ``vin_ready`` falling after a cycle in which it was high and no beat was
  taken is checked only for the sender that follows ``vin_ready``, in the
  ``backpressure`` run.
* Scan is not exercised. ``scan_en`` and ``scan_in`` are tied low, and
  ``scan_out`` is not read. ``test_mode`` is used only for the reset bypass.
* The assertions in ``vsp_drain`` and ``vsp_hub`` are checked only while
  their ``rst_n``, the core reset after its synchronizer, is high, so they
  check nothing during a core reset.
* The four-state simulation draws one vertex through one MOV on one tile,
  so arithmetic, constant fetch and flow control never see known operands
  there. A peripheral reset alone, ``test_mode`` and scan shift are not
  simulated with unknown values.
* Zero-delay simulation of a netlist with a clock tree races, so the
  four-state bench joins the clock buffers to their inputs and the scan
  shift bench gives each flip-flop model 100 ps on Q. Neither simulates the
  tree's real delays.

9. Own sign-off scripts
=======================

Sign-off judges each level on its own. The project's own scripts check what
lies between the levels, and the scan chains, which sign-off does not trace.
They are run by:

   ``make own-checks``

which runs the flat timing, the supply drop across the levels and the scan
shift of sections 9.1 to 9.3, the floorplan and slice checks on the
databases of both levels, and the antenna check on the top's GDS (section
9.4). Every check runs even when an earlier one fails,
and each writes its report under ``build/own-checks/``. ``OWN_STAGE`` chooses
the databases and netlists of both levels (``final`` by default),
``OWN_TILE_STAGE`` and ``OWN_TOP_STAGE`` those of one level, and
``OWN_TILE_ODB``, ``OWN_TOP_ODB``, ``OWN_TILE_V`` and ``OWN_TOP_V`` name files
directly. On a final database the checks read the SPEF that the finishing
stage extracts. Before routing no SPEF exists, and the placement estimate of
the database, written by ``scripts/estimate_spef.tcl``, stands in for it. No
flow stage is a prerequisite of these targets, so a check never starts a
stage, and a missing file fails the check that reads it.

The floorplan check's rules are listed in the floorplan document (section
5). Its result reads OPEN when it passed with misses that stand in the
pending list, such as both levels' utilization.

Each check must fail on its bad input in ``tests/cases/``, and with the
failure that the check gives for that input. ``make own-cases`` runs the
cases and fails if one passes, fails for another reason, or cannot be
applied.

9.1 Flat timing
---------------

``scripts/flat_sta.tcl`` times the whole array in one ``sta`` session for
each mode (``func``, ``shift``, ``capture``) and corner (slow and fast), with
one corner loaded in each session. The top's netlist is linked with its four
tile instances (``u_tile0`` to ``u_tile3``) bound to the tile's own netlist.
The top's SPEF is read for the top's nets and the tile's SPEF once for each
instance (``read_spef -path``). The constraints are the top's SDC, read with
``SIGNOFF_MODE`` set to the mode and with the clocks propagated through both
levels' trees, so that the 5% derates, the uncertainties (0.22 ns setup,
0.05 ns hold) and the exceptions are those that sign-off reads. The Liberty
files are the kit's standard cells and SRAMs at 1.08 V and 125 C, and at
1.32 V and -40 C (SRAMs -55 C).

The check reports the worst and total setup and hold slack of every mode
and corner. It then takes the worst setup path and the worst hold path to
every endpoint among the paths that start at a register and pass a tile
pin, and for each such register pair computes the skew as the capture
register's clock arrival less the launch register's. Each arrival is taken
midway between its early and late value, so that the derates on the shared
part of the tree cancel. The limits are listed in the table below.

=============================================  ==================================
Figure                                         Limit
=============================================  ==================================
Setup and hold slack, every mode and corner    Not negative
Clock skew on register paths across a tile     Within 300 ps either way
pin
Nets with loads and no parasitics, tie cells   None
aside
=============================================  ==================================

The check also fails when a file is missing, when the netlists do not link
(a module that no netlist or library holds becomes a black box), when a
SPEF names a net or pin that the netlist lacks, and when the SDC names an
object that the design lacks. Note that the SDC's port budgets count here
from the mean clock arrival over every register of the array, the tiles'
included, where the top's own sign-off counts the top's registers only.

9.2 Supply drop across the levels
---------------------------------

Sign-off judges the static drop of each level on its own, against 1.0% for
the tile and 2.0% for the top. The tile's cells inside the top see both
drops. ``scripts/ir_drop.tcl`` runs ``analyze_power_grid`` on both nets of
each level's database, the tile first, and adds the top's drop at each
tile's supply pin to the tile's own worst drop. The sum must stay within
3.0% of the supply, on VDD and on VSS alike.

The set-up follows sign-off's, as listed in the table below.

=====================  ==============================================================
Item                   Set-up
=====================  ==============================================================
Corner                 Typical, 1.20 V, the SDC of ``func``
Sources                Each net's block pins on their highest layer, Metal4 for the
                       tile and TopMetal2 for the top, given to psm as squares along
                       each pin shape
Resistance             The technology LEF's, since the session never sets layer RC
Power                  ``report_power`` with the database's parasitics, every input
                       toggling in 10% of cycles and the clocks in every cycle
Tiles at the top       Each tile instance carries the tile's total power from the
                       tile's session (``set_pdnsim_inst_power``)
=====================  ==============================================================

No workload activity is read, so the figures rest on the 10% input activity
that the floorplan document's grid estimate used (section 2.4 there). psm
gives one voltage for each tile's supply terminal, and that voltage is the
top's drop at the tile.

9.3 Scan shift
--------------

``scripts/scan_shift.py`` simulates the top's netlist, with the tile's
netlist in all four tile instances, in Icarus Verilog with the kit's cell and
SRAM models. A zero-delay clock tree lets a register behind a deeper branch
take its neighbour's new value, so each flip-flop model is copied at run
time with 100 ps on Q. The bench (module ``scan_shift_tb``) holds
``test_mode``, ``scan_en`` and both resets high, and clocks ``clk`` and
``pclk`` together at 20 ns.

Each chain gets its own pattern, as long as the longest chain plus 100
bits. About one bit in 16 is set, which keeps the logic behind the chains
quiet, and the first four bits are 1011. The patterns are shifted in for the
longest chain's length plus the pattern's length, and every ``scan_out`` must
show its whole pattern starting exactly at the chain's length. The expected
lengths come from the stitch reports of both levels. Chains 0 to 3 of the top
pass through the four tiles in turn, so each is four times the tile's chain
of the same number, and each tile's own ``scan_out`` is checked as well, at
one to four times that length. Chains 4 and 5 are the top's own.

The check fails on a wrong or unknown bit in the compared window, on a stitch
report whose chain count differs from the level's settings, on a missing
file, and when the compilation fails or the simulation does not end within
an hour. For a failing chain the report also gives the length at which the
pattern does show, if any.

9.4 Antennas on the GDS
-----------------------

``scripts/antenna_gds.py`` runs the kit's antenna deck on the top's final
GDS, in which the tiles' cells and the SRAMs' layouts lie. Sign-off's
antenna check reads the routed database, whose abstracts of the tile and
the SRAMs hold neither their metal nor their gates. The kit's deck lets any
diffusion on a net protect every gate of the net, even where only a higher
metal joins the two, so the script runs a copy of it, written at run time
into its output folder, in which a diode or driver protects a gate only
from the layer that joins them. A layer's ratio of metal to gate area then
counts until a diode is joined, and the sum from Metal1 up is held against
200 (rule Ant.b). Each of the copy's four edits must match the kit's deck
exactly once, or the check cannot run.

The check fails on any marker of the deck's 31 rules, and cannot run when
KLayout is missing or exits with an error, runs past 90 minutes, stops
before its last rule, or writes a report that lacks a rule or holds a value
that the script cannot read. It is run by ``make own-antenna`` with four
threads. Each marker is reported with its rule, the cell that holds the
gate, the gate's corners in that cell and the ratio.

9.5 Bad inputs
--------------

The bad inputs are listed in the table below. Each name begins with the
level whose input it changes.

=================================  ===========  ===================================================
Case                               Check        Bad input and expected failure
=================================  ===========  ===================================================
``vsp_top.short_period.sdc``       Flat timing  ``clk`` at 5.0 ns, read after the SDC. Negative
                                                setup slack
``vsp_tile.unknown_cell.sed``      Flat timing  One cell of the tile's netlist renamed to a cell
                                                that no library holds. The netlists do not link
``vsp_top.one_via_row.pdn``        Drop         Every row of Metal4 to Metal5 vias over
                                                ``u_tile0`` removed but the lowest, in the
                                                session's copy of the top. Drop at the tile's
                                                cells over 3.0%
``vsp_tile.scan_swap.py``          Scan shift   The scan inputs of the 1000th and 3000th scan
                                                flip-flop of the tile's netlist swapped. Wrong
                                                bits on the chains concerned
``vsp_top.antenna_long_wire.py``   Antennas     A GDS written at run time: an inverter whose
                                                input carries 300 um of Metal2 and reaches a
                                                diode only through Metal3. Ant.b markers from
                                                Metal2 up, ratio 372.6. The kit's deck as
                                                installed finds nothing in it
=================================  ===========  ===================================================

The antenna case runs in ``make check``, and so in CI, since it needs no
database.

9.6 Results
-----------

No final database existed at the time of these runs, so none of the figures
below is a sign-off figure. The runs read the tile's global-route database
(``8_grt``, with its clock tree, written at 07:29 UTC) and the top's
clock-tree database (``7_cts``, written at 08:41 UTC), with the placement
estimate of each for parasitics. Neither database has a run record yet. The
commands were:

   ``make own-flat-sta OWN_TILE_STAGE=8_grt OWN_TOP_STAGE=7_cts``

and likewise ``own-ir-drop``, ``own-scan-shift`` and ``own-floorplan``.

The flat timing of every mode and corner is listed in the table below, in
ns.

=======  ======  =========  =========  ========  ========  ===========
Mode     Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Largest skew
=======  ======  =========  =========  ========  ========  ===========
func     slow    -1.376     -849.359   -0.892    -93.138   1.800
func     fast    0.785      0.000      -0.573    -96.702   1.029
shift    slow    -1.376     -709.046   -0.892    -93.129   1.800
shift    fast    3.184      0.000      -0.573    -96.696   1.029
capture  slow    -1.376     -709.046   -0.892    -93.133   1.800
capture  fast    3.184      0.000      -0.573    -96.699   1.029
=======  ======  =========  =========  ========  ========  ===========

Every run fails. The largest skew lies between ``u_hub.load_id[18]_reg`` and
``u_tile3/load_id_q[0]_reg``, which is clocked 1.80 ns later at the slow
corner. The top's tree was balanced against the tile's timing views, which
were written from the placed tile and so carry no clock latency inside the
tile (the top's clock report gives ``inside 0.000`` for every tile), while
the tile's own tree adds about 2 ns. The worst setup paths run from
``rst_n`` to recovery checks of tile registers under the 7.5 ns bound of the
reset, and the worst hold paths are removal checks of tile registers. Four
nets of the top have no parasitics in the placement estimate (the drivers
``cross_place_row2_399``, ``cross_place_row2_400``, ``wire5212`` and
``wire8095``), which also fails each run. The figures rest on placement
parasitics and must be measured again on the final databases.

The supply drop is listed in the table below. The tile draws 124 mW and the
top's own cells 35.7 mW at the stated activity.

======  ==============  =================  =================  ==============
Net     Tile's own      Top at tile pins   At tile's cells    Limit
======  ==============  =================  =================  ==============
VDD     6.46 mV, 0.54%  9.24 mV, 0.77%     15.70 mV, 1.31%    3.0%
VSS     7.48 mV, 0.62%  9.00 mV, 0.75%     16.48 mV, 1.37%    3.0%
======  ==============  =================  =================  ==============

The same run gives the top's own worst drop as 1.40% on VDD and 2.06% on
VSS, which sign-off judges against 2.0%. On the top's placement of about 07:37 UTC
the worst VSS drop was 18.4%, at the west end of channel 3 beside
``u_fetch_a.u_bank_even``.

The scan shift of the top's ``7_cts`` netlist with the tile's ``8_grt``
netlist took 9,180 cycles and about 10 minutes on one core. Every tile's
``scan_out`` showed its pattern at the expected length (1,134 or 1,135
flip-flops a tile chain), and so did the top's ``scan_out[0]``,
``scan_out[2]``, ``scan_out[4]`` (1,965) and ``scan_out[5]`` (77). The check
fails on ``scan_out[1]`` and ``scan_out[3]``, which are unknown in every
cycle. In that netlist the buffers ``cross_place_row2_400`` and
``cross_place_row2_399`` take the nets named ``scan_out[1]`` and
``scan_out[3]`` as their input and drive the same ports again through
``assign`` statements, so each port has two drivers and a loop. The same
check passed on all 22 chain ends with the top's placed netlist written at
about 07:37 UTC, since replaced.

The floorplan and slice checks give the results listed in the table below.

===========  =====================  ======  ======================================================
Level        Check                  Result  Cause
===========  =====================  ======  ======================================================
Tile         Floorplan              Fail    Scan trace stops at hold delay cells, chains 0 to 3
Tile         Slices                 Pass    4,538 flip-flops in their slices
Top          Floorplan              Fail    Scan trace stops at hold delay cells, chains 4 and 5
Top          Slices                 Pass    1,543 flip-flops checked, none outside its region
===========  =====================  ======  ======================================================

The floorplan check follows a chain only through ``sg13g2_buf_*`` cells, and
hold repair has put ``sg13g2_dlygate4sd3_1`` cells ahead of 129 scan inputs
of the tile and 43 of the top. Its scan rules therefore fail on every
database from the clock tree on, although the scan shift finds the chains
whole up to the top's ports. The check needs to follow the delay cells as
well.

``make own-cases`` rejected all four bad inputs of section 9.5, each with
the failure expected of it, with the tile's ``8_grt`` database and the top's
placed database of about 07:37 UTC (``OWN_TOP_STAGE=6_place``), and again
with the top's ``7_cts`` database. With the swapped scan inputs, every
tile's ``scan_out[0]`` and ``scan_out[3]`` fail, while the top's
``scan_out[0]`` shows its own pattern two cycles late, since the four swaps
in a row cancel. Note that the flat timing of these databases fails without
any bad input, so the case ``vsp_top.short_period.sdc`` shows its intended
failure alone only once the final databases pass.

Not run: any check on final databases, which do not exist yet, and so on
extracted parasitics. The drop was not computed with the workload's
activity, and flat timing was not run at the typical corner.

9.7 Results on the global-routed databases
------------------------------------------

The checks were run again on the global-routed databases of runs R10 (tile,
padded cells) and R11 (top, built on the tile's global-route views), with
the placement estimate of each for parasitics. These are estimates too,
since neither level is routed. The command was:

   ``make BUILD=<R11 build> OWN_STAGE=8_grt OWN_TILE_ODB=<R10 8_grt.odb> OWN_TILE_V=<R10 8_grt.v> own-flat-sta own-ir-drop own-scan-shift``

Two faults found in section 9.6 were mended before this run. The floorplan
check now follows scan paths through the delay cells that hold repair adds,
and fails on an empty chain once any chain is stitched. The buffers that
lead nets through the gaps of the macro rows now leave each port on a net
of its own name, so the netlist no longer has two nets called
``scan_out[1]``.

The flat timing is listed in the table below, in ns. The skew column gives
the largest skew on register paths that pass a tile pin.

=======  ======  =========  =========  ========  ========  ===========
Mode     Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Largest skew
=======  ======  =========  =========  ========  ========  ===========
func     slow    -0.562     -20.487    0.216     0.000     0.336
func     fast    1.311      0.000      0.005     0.000     0.298
shift    slow    -0.397     -15.950    0.216     0.000     0.336
shift    fast    3.701      0.000      0.005     0.000     0.298
capture  slow    -0.397     -15.950    0.216     0.000     0.336
capture  fast    3.701      0.000      0.005     0.000     0.298
=======  ======  =========  =========  ========  ========  ===========

With the tile's insertion delay in the top's views, the skew
fell from 1.80 ns to 0.336 ns, and hold is met at both corners. The worst
setup path lies inside the top (``u_vertex_in.beat_data[107]_reg`` to the
input buffer's SRAM, -0.562 ns), where the global route's antenna diodes
cost slack that the ECO stage is to repair. The worst path across the tile
boundary is ``rst_n`` to the recovery check of ``u_tile3`` registers
(-0.397 ns). The largest skew lies between ``u_tile0`` and ``u_tile1``
registers on a path through the top, 36 ps over the limit, at the slow
corner. The tile's own registers spread over 0.57 ns of insertion delay,
which the top's tree cannot balance pair by pair.

The supply drop gave the lines below.

::

   VDD  drop at the tile pins      9.24 mV   0.77 %  (4 pins)
   VDD  tile's own drop           16.45 mV   1.37 %
   VDD  at the tile's cells       25.69 mV   2.14 %  limit 3.0 %
   VSS  own drop                  32.66 mV   2.72 %  (16544 nodes)
   VSS  drop at the tile pins      9.00 mV   0.75 %  (4 pins)
   VSS  tile's own drop            9.15 mV   0.76 %
   VSS  at the tile's cells       18.15 mV   1.51 %  limit 3.0 %
   verdict: PASS

The drop at the tile's cells meets its 3.0%. Note that the tile's own VDD
drop (1.37%) and the top's own VSS drop (2.72%) exceed the 1.0% and 2.0%
that sign-off will judge each level against. Both are estimates at 10%
input activity, and both stand in the pending list until sign-off measures
them on routed databases.

The scan shift passed on every chain end: the top's six ``scan_out`` ports
(4,536 to 4,540 flip-flops for chains 0 to 3 through the four tiles, 1,965
and 77 for the top's own chains) and each tile's four, with no wrong or
unknown bit in 4,640 compared cycles each. The floorplan and slice checks
passed on both databases (``vsp_tile: floorplan rules hold``,
``vsp_top: floorplan rules hold``, 4,538 and 1,543 flip-flops in their
regions).

Not run on these databases: ``make own-cases`` and the four-state
simulation, which section 7 ran on the tile's global-routed netlist of run
R8.

9.8 Results on the top's final database
---------------------------------------

The checks were run on the top's final database of run R13 (routed,
repaired in the ECO stage and extracted) with the tile's global-routed
database of run R12 and its estimated parasitics, since the tile's detailed
route had not finished:

   ``make own-checks OWN_TILE_STAGE=8_grt OWN_TOP_STAGE=final``

The flat timing is listed in the table below, in ns.

=======  ======  =========  =========  ========  ========  ===========
Mode     Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Largest skew
=======  ======  =========  =========  ========  ========  ===========
func     slow    -0.824     -14.240    0.089     0.000     0.546
func     fast    1.485      0.000      0.050     0.000     0.325
shift    slow    -0.167     -1.945     0.089     0.000     0.546
shift    fast    4.126      0.000      0.050     0.000     0.325
capture  slow    -0.167     -1.945     0.089     0.000     0.546
capture  fast    4.126      0.000      0.050     0.000     0.325
=======  ======  =========  =========  ========  ========  ===========

Every run fails on setup at the slow corner or on skew. Hold is met at both
corners, and every loaded net has parasitics. The largest skew lies
between ``u_const_store.g_bank[1].captured_data[5]_reg`` and
``u_tile1/load_data_q[5]_reg``: the constant store's capture registers
are clocked early against the tiles' registers, which their paths into
the tiles also show in the sign-off run (setup -0.384 ns on
``u_tile0/load_data[95]``). The tile's figures rest on its global-route
estimate.

The supply drop gave the lines below. The top's own VSS drop fell from
2.72% (section 9.6) to 0.75%, since the row just above each macro row,
whose VSS rail had no via over the macros, is now cut (floorplan document,
section 3.7). The tile's own VDD drop (1.37%) still exceeds its 1.0%, as an
estimate at 10% input activity on its global-routed database.

::

   power                        4.7100e-02 W
   VDD  own drop                   9.24 mV   0.77 %  (290495 nodes)
   VDD  tile's own drop           16.45 mV   1.37 %
   VDD  at the tile's cells       25.69 mV   2.14 %  limit 3.0 %
   VSS  own drop                   9.00 mV   0.75 %  (290483 nodes)
   VSS  tile's own drop            9.15 mV   0.76 %
   VSS  at the tile's cells       18.15 mV   1.51 %  limit 3.0 %
   verdict: PASS

9.9 Results on the final databases of run R14
---------------------------------------------

The checks were started on the final databases of both levels of run R14
(the tile routed with 4,095 router markers left, the top routed clean),
with the extraction scaled for each corner:

   ``make own-checks OWN_THREADS=2``

Flat timing gave the lines below, in ns. The scan shift flushed its
pattern through every chain of both routed netlists (PASS). The floorplan
checks passed at both levels, and the slice check at the top; at the tile
two of 4,538 flip-flops (``u_dest.sdst[21]_reg``,
``u_sequencer.o_rb[0]_reg``) lie up to 24 um below the control band's
edge, moved by a legalization after the slices were released for repair,
so the tile's slice check fails.

=======  ======  =========  =========  ========  ========  ===========
Mode     Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Largest skew
=======  ======  =========  =========  ========  ========  ===========
func     slow    -0.717     -97.821    0.185     0.000     1.112
func     fast    1.343      0.000      0.015     0.000     0.608
shift    slow    -0.016     -0.025     0.185     0.000     1.112
shift    fast    4.643      0.000      0.015     0.000     0.608
capture  slow    -0.016     -0.026     0.185     0.000     1.112
capture  fast    4.643      0.000      0.015     0.000     0.608
=======  ======  =========  =========  ========  ========  ===========

Every run fails on skew, and the slow corner on setup too. The largest skew lies
between ``u_fetch_b.fetch_data[17]_reg`` and
``u_tile2/fetch_data_q[17]_reg``: the fetch banks' capture registers are
clocked through clock gates that the top's tree builder hung 690 to
770 um from the drivers of their tree nets. The tile's figures come from
its extraction with its router markers in place, so the shorted nets'
parasitics are not those of a clean route.

The supply drop gave the lines below (10% input activity, the tile's
report taken into the top's). Every figure meets its limit; the tile's own
VDD drop fell from 1.37% on R12's global-routed database to 0.68% in the
taller outline. The tile's figures come from a layout that still holds its
router markers.

::

   power                        4.6200e-02 W
   each tile, from its report   1.1800e-01 W
   VDD  own drop                   9.27 mV   0.77 %  (287325 nodes)
   VDD  tile's own drop            8.17 mV   0.68 %
   VDD  at the tile's cells       17.44 mV   1.45 %  limit 3.0 %
   VSS  own drop                   7.70 mV   0.64 %  (287313 nodes)
   VSS  tile's own drop            4.48 mV   0.37 %
   VSS  at the tile's cells       12.18 mV   1.01 %  limit 3.0 %
   verdict: PASS

9.10 Results on the final databases of run R24
----------------------------------------------

The checks were run by ``make signoff`` on both levels' final databases of
run R24, with their extracted parasitics. The flat timing is listed in the
table below, in ns.

=======  ======  =========  =========  ========  ========  ===========
Mode     Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Largest skew
=======  ======  =========  =========  ========  ========  ===========
func     slow    0.136      0.000      0.090     0.000     0.455
func     fast    1.408      0.000      0.023     0.000     0.233
shift    slow    0.322      0.000      0.090     0.000     0.264
shift    fast    4.920      0.000      0.023     0.000     0.152
capture  slow    0.322      0.000      0.090     0.000     0.264
capture  fast    4.920      0.000      0.023     0.000     0.152
=======  ======  =========  =========  ========  ========  ===========

Flat timing fails on the skew at slow in func mode alone: 0.455 ns from
``u_core_reset.u_sync.sync_out_reg`` to ``u_tile2/u_vec.n_valid_reg``,
against 0.300 ns. The supply drop (estimate, 10% activity) is 1.65% on VDD
and 1.34% on VSS at the tile's cells against 3.0%. Scan shift passes on all
22 chains, and the floorplan and slice checks pass at both levels, with
the utilization of each level open (tile 51.7% and top 45.4% on the final
databases, fill left out).

9.11 Results on the final databases of run R25
----------------------------------------------

The checks were run on both levels' final databases of run R25, with their
extracted parasitics, by the targets named in the run's record. The flat
timing is listed in the table below, in ns.

=======  ======  =========  =========  ========  ========  ===========
Mode     Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Largest skew
=======  ======  =========  =========  ========  ========  ===========
func     slow    0.139      0.000      0.119     0.000     0.392
func     fast    1.412      0.000      0.045     0.000     0.193
shift    slow    0.183      0.000      0.119     0.000     0.241
shift    fast    4.885      0.000      0.045     0.000     0.139
capture  slow    0.183      0.000      0.119     0.000     0.241
capture  fast    4.885      0.000      0.045     0.000     0.139
=======  ======  =========  =========  ========  ========  ===========

Flat timing fails on the skew at slow in func mode alone: 0.392 ns from
``u_core_reset.u_sync.sync_out_reg`` to ``u_tile2/u_vec.n_valid_reg``,
against 0.300 ns. The supply drop (estimate, 10% activity) is 1.65% on VDD
and 1.34% on VSS at the tile's cells against 3.0%. Scan shift passes on all
22 chains, and the floorplan and slice checks pass at both levels, with
the utilization of each level open (tile 51.7% and top 45.6% on the final
databases, fill left out).

The antenna check on the top's GDS (61 minutes with six threads) fails on
four gates, each reported once for every layer from the first that breaks
the limit, 40 markers in all. They are listed in the table below.

=================================================  ============  ======
Gate                                               First layer   Ratio
=================================================  ============  ======
``u_tile2/hold23199``, on a tile input             Metal2        511.2
``hold13589``, ``u_drain.u_buffer_low.wdata[36]``  Metal3        203.4
``place10264``, ``load_data[87]``                  Metal3        200.4
``_09306_``, ``preload_data[77]``                  Metal4        200.4
=================================================  ============  ======

The first is on the tile input ``fetch_data[64]``, whose top-level net
(``fetch_data[192]``) runs 254 um up Metal2 from
the pin, while the pin's diode joins the net through a 3.4 um jog on
Metal3, so no diode protects the gate on Metal2. No SRAM input is over the
limit. The same four gates were found on the GDS before the top's hold
round. Every bad input of sections 9.5 and 7.4 was rejected.

9.12 Results on the final databases of run R26
----------------------------------------------

Run R26 routed the top again on a tile abstract with antenna values and
with diodes at the gates near the antenna limit; the tile's layout is
R25's. The checks were run on both levels' final databases, with their
extracted parasitics, by the targets named in the run's record. The flat
timing is listed in the table below, in ns.

=======  ======  =========  =========  ========  ========  ===========
Mode     Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Largest skew
=======  ======  =========  =========  ========  ========  ===========
func     slow    0.098      0.000      0.096     0.000     0.385
func     fast    1.425      0.000      0.021     0.000     0.191
shift    slow    0.646      0.000      0.096     0.000     0.229
shift    fast    4.910      0.000      0.021     0.000     0.135
capture  slow    0.646      0.000      0.096     0.000     0.229
capture  fast    4.910      0.000      0.021     0.000     0.135
=======  ======  =========  =========  ========  ========  ===========

Flat timing fails on the skew at slow in func mode alone: 0.385 ns from
``u_core_reset.u_sync.sync_out_reg`` to ``u_tile2/u_vec.n_valid_reg``,
against 0.300 ns. The supply drop (estimate, 10% activity) is 1.65% on VDD
and 1.34% on VSS at the tile's cells against 3.0%. Scan shift passes on all
22 chains, and the floorplan and slice checks pass at both levels, with
the utilization of each level open (tile 51.7% and top 45.6% on the final
databases, fill left out).

The antenna check on the top's GDS (66 minutes with six threads, beside
the sign-off runs) read all 31 rules and found no marker: it passes. The
tiles and SRAMs lie inside that GDS, so the gates on the tile inputs and
SRAM inputs are among those it checked. The four own bad inputs of
section 9.5 that need a database and the four four-state cases of section
7.4 were rejected, and the four-state run passed on the final netlists;
the antenna check's bad input runs in ``make check`` and was rejected in
CI.
