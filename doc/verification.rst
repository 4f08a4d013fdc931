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
                            (section 6)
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
``+test=core_reset``        Core resets in the middle of a draw, during a STATUS read
                            and during a waiting access, in both phases of an access
                            (STATUS value checked), ending just before an access, and
                            while every tile fetches constants. Stores keep their
                            contents. Both resets with the synchronizers bypassed by
                            ``test_mode``
``+test=periph_reset``      40 peripheral resets during a streaming draw with output
                            stalls, and 30 ENTRY writes with a peripheral reset during
                            each. A cut write must land whole or not at all
``+test=backpressure``      Input gaps, output stalls and long output holds, with
                            VERTICES_OUT read during the draw. It must never fall and
                            never pass the vertices taken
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

================================================  ========  ============
Measurement                                       Limit     Result
================================================  ========  ============
vec4 dependent link (cycles)                      10.0      6.00
Scalar dependent link (cycles)                    10.0      6.00
Independent word naming R1, four kinds (cycles)   2.0       1.17 to 1.83
================================================  ========  ============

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

6. Known weaknesses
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
* Scan is not exercised. ``scan_en`` and ``scan_in`` are tied low, and
  ``scan_out`` is not read. ``test_mode`` is used only for the reset bypass.
* The assertions in ``vsp_drain`` and ``vsp_hub`` are not qualified by reset.
  With random initial values the synchronized core reset can start low with
  no edge, and they then fire at the first ``clk`` edge, before the reset has
  acted. This affects a tile netlist simulated inside the RTL top.
