=====================================
Bayou-VSP vertex shader array
=====================================

1. Design
=========

Bayou-VSP is the vertex shader array of a cluster-display GPU, built in IHP
SG13G2. Four identical shader tiles (``vsp_tile``, instances ``u_tile0`` to
``u_tile3``) are hardened once and placed four times under one top
(``vsp_top``). The top holds the 12 SRAM macros and the logic that feeds,
drains and programs the tiles. The core clock ``clk`` runs at 133.33 MHz
(7.5 ns) at the slow corner (1.08 V, 125 C). The register port runs on the
peripheral clock ``pclk`` (50 MHz), which is asynchronous to ``clk``.

Each tile runs one vertex thread at a time. It issues one 64-bit word a cycle,
and each word pairs a vec4 slot with a scalar function slot, as in the vector
unit described in Microprocessor Report, "Sony's Emotionally Charged Chip",
section "Vector Units Provide Massive FP Power". A host loads the programs
and constants through the register port, opens a draw with a vertex count,
and streams vertices in on the west edge. Results leave on the east edge in
input order.

The sizing parameter ``NUM_REGS`` sets the number of vec4 registers in each
tile. Its range is 8 to 16. The hardened tile is built with ``NUM_REGS`` = 8,
as set in ``vsp_pkg``.

2. Instruction set
==================

2.1 Word format
---------------

An instruction word is 64 bits. Its fields are listed in the table below.

=========  ========  ===========================================================
Bits       Field     Meaning
=========  ========  ===========================================================
63:60      VOP       Vec4 operation (table 2.2)
59:58      SOP       Scalar function: 0 RCP, 1 RSQ, 2 EX2, 3 LG2
57:55      FLOW      Flow control (table 2.4)
54:51      VDST      Vec4 destination register
50:47      VMASK     Vec4 write mask, bit 47 is x, bit 50 is w
46:43      SDST      Scalar destination register
42:39      SMASK     Scalar write mask, bit 39 is x, bit 42 is w
38:35      RA        First register read
34:31      RB        Second register read
30:22      CADDR     Constant address, or the target of BRA and CALL
21:14      SWZA      Swizzle of operand A
13:6       SWZB      Swizzle of operand B, or the flow-control argument
5          NEGA      Negate operand A
4          NEGB      Negate operand B
3          BSEL      0: B is RB and C is the constant. 1: B is the constant and C is RB
2          SSRC      Scalar source register: 0 RA, 1 RB
1:0        SCOMP     Scalar source component: 0 x, 1 y, 2 z, 3 w
=========  ========  ===========================================================

A swizzle field holds four 2-bit source selects. Bits 1:0 give the source
component of result x, bits 3:2 that of y, bits 5:4 that of z and bits 7:6
that of w (0 x, 1 y, 2 z, 3 w). The identity swizzle is ``0xE4``.

The vec4 slot is active when VOP is 1 to 12 and VMASK is not zero. The
scalar slot is active when SMASK is not zero. Both slots read their operands
in the same cycle, so a scalar result never feeds the vec4 slot of its own
word.

2.2 Vec4 operations
-------------------

The operands are A (register RA, swizzled by SWZA, negated by NEGA), B
(register RB or the constant, swizzled by SWZB, negated by NEGB) and C (the
constant or register RB, not swizzled or negated). The operations are listed
in the table below.

=====  =====  ============================================================
VOP    Name   Result, for each component k written
=====  =====  ============================================================
0      NOP    Nothing is written
1      MOV    A[k]
2      MUL    A[k] * B[k]
3      ADD    A[k] + B[k]
4      MAD    A[k] * B[k] + C[k]
5      DP3    A.x*B.x + A.y*B.y + A.z*B.z, the same value in every component
6      DP4    A.x*B.x + A.y*B.y + A.z*B.z + A.w*B.w, in every component
7      MIN    The smaller of A[k] and B[k]
8      MAX    The larger of A[k] and B[k]
9      SLT    1.0 if A[k] < B[k], else 0.0
10     SGE    1.0 if A[k] >= B[k], else 0.0
11     SEQ    1.0 if A[k] = B[k], else 0.0
12     SNE    1.0 if A[k] != B[k], else 0.0
13-15  --     Reserved, executed as NOP
=====  =====  ============================================================

SLT, SGE, SEQ and SNE also set the condition code of each component in
VMASK to the result of its compare (1 for true). No other operation changes
the condition codes. Condition codes are cleared when a thread starts.

An operation uses the constant when VOP reads B and BSEL is 1, or when VOP is
MAD and BSEL is 0. MOV reads A only. Negation flips the sign of a nonzero
value only, so a negated zero stays all zeros. The constant operand reads
0.0 in every word that fetches no constant. A word reads at most two registers (RA
and RB) and at most one constant. In BRA and CALL words CADDR holds the
target, so the constant operand reads as 0.0 and no constant is fetched.

2.3 Scalar functions
--------------------

The scalar source is component SCOMP of register RA (SSRC 0) or RB
(SSRC 1), without swizzle or negation. The result is written to every
component of SDST that SMASK selects. Where the vec4 and scalar slots write
one component of one register in the same word, the scalar result is kept.
The functions are given in section 3.5.

2.4 Flow control
----------------

Flow control acts at issue. Its operations are listed in the table below.
In BRA, CALL and LOOP words, SWZB holds the argument below and operand B
takes the identity swizzle.

=====  =======  ==============================================================
FLOW   Name     Action
=====  =======  ==============================================================
0      --       Next word is PC + 1
1      BRA      Branch to CADDR when the condition holds
2      CALL     Push PC + 1 and jump to CADDR when the condition holds
3      RET      Pop an address and jump to it
4      LOOP     Push PC + 1 with the count SWZB + 1, and go on at PC + 1
5      ENDLOOP  Decrement the top count. If it was above 1, jump to the top
                address, else pop and go on at PC + 1
6      END      The thread ends once this word has issued
7      --       Reserved, executed as 0
=====  =======  ==============================================================

The condition of BRA and CALL is held in SWZB. Bit 13 set makes the word
unconditional. Otherwise the condition holds when the condition code of
the component in bits 12:11 (0 x to 3 w) equals bit 10. A conditional BRA or CALL
waits at issue until no compare is in flight. A compare in W counts as done,
since its condition codes are forwarded to the branch test. A BRA or CALL
tests the condition codes as they were before its own word's compare.

The stack has four entries and is shared by CALL and LOOP. CALL pushes
with a count of 1, and RET pops the top entry whatever pushed it. A push onto a
full stack, a RET or ENDLOOP on an empty stack, and sequential execution past
address 511 each end the thread as END does and set the tile's fault flag
(section 5.6). The faulting word's own slots still execute, and no jump is
taken. Branch and call targets are 9 bits, so every target lies in the store.
A CALL at address 511 pushes the return address 512, and a RET to it faults
as sequential execution past 511 does. A LOOP at address 511 faults.

2.5 Programs and registers
--------------------------

Programs use registers 0 to ``NUM_REGS`` - 1. A register index at or above
``NUM_REGS`` reads 0.0 and is not written. A compare whose VDST is out of
range still sets the condition codes. Registers keep their contents
between threads, except those that the feeder preloads.

3. Arithmetic
=============

3.1 FP24 format
---------------

An FP24 value has a sign (bit 23), a 7-bit exponent biased by 63 (bits
22:16) and a 16-bit fraction (bits 15:0). For an exponent e from 1 to 127
the value is (-1)^s x 1.f x 2^(e-63). An exponent of 0 is zero, whatever the
sign and fraction. Every zero that an operation produces is encoded as all
zeros. The largest magnitude has e = 127 and f = 0xFFFF. There are no
infinities, NaNs or denormals.

3.2 Sums and products
---------------------

MUL, ADD, MAD, DP3 and DP4 form a set of terms. A product term is exact (two
17-bit significands give a 34-bit product). A plain term is an operand (B of
ADD, C of MAD). Zero terms are left out. If every term is zero the result
is zero.

Let L be the position of the leading bit of the largest term, that is the
largest value of floor(log2 \|t\|) over the terms. Each term's magnitude is
truncated to a multiple of 2^(L-30), dropping every bit more than 30 places
below L, and takes its sign again. The truncated terms are added exactly.
The sum is then rounded once to 17 significant bits, round to nearest, ties
to even. A carry out of the rounding raises the exponent by one. A result
exponent above 127 saturates to the largest magnitude with the sum's sign,
and one below 1 flushes to zero. A sum of exactly zero gives zero.

ADD computes A + B as a two-term sum, MUL a one-term sum and MOV copies the
operand. MAD, DP3 and DP4 are sums of two, three and four terms.

3.3 Compares, MIN and MAX
-------------------------

Values are compared as real numbers. All zeros are equal. MIN and MAX return
the selected operand, and where the two are equal they return A. SLT, SGE,
SEQ and SNE return 1.0 (``0x3F0000``) or zero.

3.4 Conversions
---------------

An FP32 value (attribute or constant) is converted to FP24 as follows. An
exponent field of 0 gives zero. An exponent field of 255 (infinity or NaN)
gives the largest magnitude with its sign. Otherwise the 23-bit fraction is
rounded to 16 bits, to nearest, ties to even. The FP24 exponent is the FP32
exponent field minus 64, plus one where the rounding carries out. A result
exponent above 127 saturates and one below 1 flushes to zero.

An FP24 value is converted to FP32 exactly. Zero gives ``0x00000000``.
Otherwise the sign is kept, the exponent field is e + 64 and the fraction is
f followed by seven zeros.

3.5 Scalar functions
--------------------

Each function reduces its input to a table segment i (6 bits) and a position
t (10 bits) and interpolates between two entries of a 65-entry table T:

   y = T[i] + (((T[i+1] - T[i]) * t) >> 10)

where the product is signed and the shift is arithmetic (toward minus
infinity). For RCP, RSQ and LG2 the input fraction gives i = f[15:10] and
t = f[9:0]. The table entries are integers, rounded to nearest from the
exact values below, and are generated by ``scripts/gen_tables.py``.

=====  ===================================  ==================
Table  Entry j, for j = 0 to 64             Used by
=====  ===================================  ==================
R      2^17 / (1 + j/64)                    RCP
Q0     2^17 / sqrt(1 + j/64)                RSQ, e odd
Q1     2^17 / sqrt(2 (1 + j/64))            RSQ, e even
E      2^16 x 2^(j/64)                      EX2
G      2^16 x log2(1 + j/64)                LG2
=====  ===================================  ==================

**RCP.** An input of zero gives the largest positive magnitude. Otherwise
y is interpolated in R. For f = 0 the result is 1.0 x 2^(63-e) (exponent
126 - e). Otherwise y lies in [2^16, 2^17), the result fraction is y[15:0]
and the exponent is 125 - e. The sign is the input's. An exponent below 1
flushes to zero.

**RSQ.** The result is 1/sqrt(\|x\|) and is never negative. An input of
zero gives the largest positive magnitude. For an odd exponent e, h =
(e - 63)/2 and y is interpolated in Q0. If y = 2^17 (only for f = 0) the
result is 1.0 with exponent 63 - h. Otherwise the fraction is y[15:0] and the
exponent is 62 - h. For an even exponent, h = (e - 64)/2, y is interpolated
in Q1, the fraction is y[15:0] and the exponent is 62 - h.

**EX2.** An input of zero gives 1.0. For an unbiased exponent u = e - 63 of
7 or more, a positive input saturates to the largest magnitude and a
negative input gives zero. Otherwise X = floor(1.f x 2^(u+16)), negated for
a negative input, is the input in fixed point with 16 fraction bits
(X = 0 where u < -16). The integer part is n = X >> 16 (arithmetic) and the
fraction is p = X[15:0], which gives i = p[15:10] and t = p[9:0]. y is
interpolated in E, the result fraction is y[15:0] and the exponent is
63 + n. An exponent above 127 saturates and one below 1 flushes to zero.

**LG2.** The result is log2(\|x\|). An input of zero gives the largest
magnitude, negative. Otherwise y is interpolated in G and
Z = (e - 63) x 2^16 + y is a signed fixed-point value with 16 fraction bits.
Z = 0 gives zero. Otherwise the sign is that of Z, and \|Z\| is rounded to 17
significant bits, to nearest, ties to even, with the exponent
63 + m - 16, where m is the position of the leading bit of \|Z\|. A carry
out of the rounding raises the exponent by one.

4. Tile
=======

4.1 Pipeline
------------

The tile issues at most one word a cycle, in program order. Its stages are
listed in the table below.

=====  ==================================================================
Stage  Work
=====  ==================================================================
C      Constant request from a flip-flop, ahead of issue (section 4.3)
I      Issue: scoreboard, flow control, stack, condition-code test
O      Register read, bypass, swizzle, negate, operand select with the
       buffered constant
M1     Significand products reduced to two rows, exponent sums, compares;
       scalar reduction and table look-up
M2     Final product add, largest exponent, alignment distances; scalar
       interpolation product
E1     Alignment, truncation and carry-save sum of the terms; scalar
       interpolation sum
E2     Final add, magnitude and leading-zero count
N      Normalize, round, saturate or flush, compare results and condition
       codes
W      Register writes, one port for each slot
=====  ==================================================================

Every vec4 and scalar operation takes the same path, so a result is written
in W, 7 cycles after issue. A word that reads a register written by a word
issued 6 or more cycles earlier takes the value from the N-to-W bypass or
from the register file. The scoreboard holds a word at issue while any
register that it reads has a write pending from a word issued fewer than 6
cycles before. A dependent word therefore issues 6 cycles after its producer.

4.2 Front end
-------------

Instructions arrive in pairs (an even and an odd address) into an eight-entry
instruction queue. A pair is requested only when the queue has room for it
and for every pair already in flight. At most one pair request is sent in any
two consecutive cycles, and no pair beyond address 511 is requested. After a jump to an odd address the even word of the
first pair is dropped.

A taken BRA, CALL, RET or ENDLOOP jump, and an END, empty the queue and the
constant buffer. Pairs and constants still in flight for the old path are
dropped by a 3-bit epoch that every request carries and every reply returns.
After END no further pair or constant is requested.

4.3 Constant prefetch
---------------------

Constants are read-only during a draw and are named by the word alone, so
they are fetched ahead of issue. Each queue entry whose word uses a constant
owns one entry of the constant buffer. The tile sends at most one request a
cycle, for the oldest entry whose constant has not been requested, and a
request that lost arbitration is sent again before any newer one. The grant
or loss returns on ``const_ack``. A granted constant arrives on ``load_``
with the entry's identifier, so constants may complete out of order. The
word at the queue head issues only when its constant is present. Nothing that
has issued is ever cancelled, and no signal from the top stalls the tile
combinationally.

4.4 End of a vertex
-------------------

Results stay in registers. The thread ends when END issues, or on a fault.
The tile reports idle on ``ctl_idle`` when the thread has ended, the pipeline
is empty and no pair or constant request is outstanding (every request has
had its reply, and every granted constant has arrived or been dropped). The
top then drains the output registers on ``drain_`` and preloads the next
vertex's input registers on ``load_`` (section 5.4).

4.5 Register file
-----------------

The register file holds ``NUM_REGS`` vec4 FP24 registers in flip-flops, with
two read ports (RA and RB) and two write ports (vec4 slot and scalar slot).
While the tile is idle, the drain reads through port RA and the preload
writes through the vec4 port. The write clock of each component of each
register is gated by its write enable.

5. Top
======

5.1 Memories
------------

The memories are listed in the table below. Every macro sits behind a
wrapper (``vsp_sram_256x64``, ``vsp_sram_256x48``) that ties the BIST inputs
inactive and ``A_DLY`` to 1.

==============================  ========================================  =================================
Store                           Macros                                    Organization
==============================  ========================================  =================================
Instruction copy A (tiles 0,1)  2 x RM_IHPSG13_1P_256x64_c2_bm_bist       Even and odd PC banks
Instruction copy B (tiles 2,3)  2 x RM_IHPSG13_1P_256x64_c2_bm_bist       As copy A
Constant store                  4 x RM_IHPSG13_1P_256x48_c2_bm_bist       Banks 0 and 1 by address bit 0,
                                                                          two macros each for 96 bits
Vertex input buffer             2 x RM_IHPSG13_1P_256x48_c2_bm_bist       16 slots of 16 vec4 attributes
Vertex output buffer            2 x RM_IHPSG13_1P_256x48_c2_bm_bist       As the input buffer
==============================  ========================================  =================================

A vec4 of FP24 values occupies 96 bits: x in bits 23:0 and w in bits 95:72.
The low macro of a pair holds bits 47:0. Instruction copies A and B hold the
same program. A write through the register port goes to both.

5.2 Instruction fetch
---------------------

Each copy reads its even and odd banks in the same cycle at one pair address
and serves its two tiles on alternate cycles. A request is captured at the
top's edge, waits at most one cycle for its tile's slot, is read, captured
at the macro pins and returned with its epoch on ``fetch_`` in the next
cycle.

5.3 Constants
-------------

Each tile may send one constant request a cycle. The top captures the
requests, and for each bank the arbiter picks one address and grants every
tile whose request has that bank and address, so identical requests merge
into one broadcast read. A tile that loses a bank is owed it for that lost
request, which the top knows by its identifier, until the request is sent
again and granted. Owed requests are served first, oldest loss first (equal
losses by the round-robin order), ahead of the round robin among requests
that are not owed. Newer requests of an owed tile rank below those of tiles
that are not owed, and their grants do not clear the debt, because the tile
sends newer requests before it learns of a loss. A debt is dropped at
``ctl_start`` and when the tile moves to another epoch. The round robin moves
past the tile it served. No request that is sent again as section 4.3
requires waits more than four arbitration rounds, and an assertion in the
arbiter checks it on every run. The reply to every request (grant or loss)
is on the tile's ``const_ack`` pins two cycles after the request was on its
``const_req`` pins. A granted constant is
read in the next cycle, captured at the macro pins, and sent by the hub on
the tile's ``load_`` bus in the cycle after.

5.4 Feeder, drain and vertex order
----------------------------------

Vertex input beats (one FP32 vec4 a beat, x in bits 31:0 and w in bits
127:96) are rounded to FP24 on entry and written to the input buffer.
Attribute a of vertex n of a draw is beat a of that vertex, and is stored in
slot n mod 16. Vertices are dispatched in order. Vertex n is dispatched when
all its attributes are in the input buffer, its output slot (n mod 16) is
free, and a tile is idle and drained. The lowest-numbered such tile takes it.
An input slot is free once the feeder has read its vertex's last attribute,
and an output slot once the drain has read its vertex's last beat from the
buffer.

Dispatch preloads the input registers (attribute a into register
IN_BASE + a) through the hub, then starts the thread at ENTRY with
``ctl_start``. When the tile reports idle again, the drain reads its output
registers OUT_BASE to OUT_BASE + OUT_COUNT - 1 and writes them to the
vertex's output slot. A tile is preloaded only after the drain has read its
last output register, so preload never overwrites a result that has not been
read. Vertices leave on ``vout_`` in input order, attribute 0 first, each
component converted exactly to FP32.

5.5 Draws
---------

A draw opens when the host writes a vertex count other than zero to DRAW,
and runs until the last output beat of its last vertex has been accepted on
``vout_``. STATUS.RUNNING shows it. While a draw runs, writes to the stores
and to the draw settings (ENTRY, IN_MAP, OUT_MAP, DRAW) are dropped and set
STATUS.ERR_WRITE. A DRAW write of a nonzero count whose settings do not fit
``NUM_REGS`` (IN_BASE + IN_COUNT or OUT_BASE + OUT_COUNT above ``NUM_REGS``,
or an IN_COUNT or OUT_COUNT of zero) is refused, sets STATUS.ERR_SETTINGS
and starts no draw. A DRAW write of zero starts no draw and sets no error,
whatever the settings. While a draw runs it is dropped with ERR_WRITE, as
every settings write is.

``vin_ready`` is low while no draw runs, while every vertex of the draw has
been received, while the input buffer has no free slot for the next
attribute, and while the core is in reset. It is registered. After a cycle
in which it is high it falls only if a beat is taken in that cycle that
completes the draw's last vertex or fills the buffer's last free slot, or
if the core is reset. While a draw runs, the held
halves of IMEM writes and the held components of CONST writes are dropped
too, with ERR_WRITE.

5.6 Status and faults
---------------------

A tile that faults (section 2.4) ends its thread and sets its bit in
STATUS.FAULT. The drain still reads its output registers, so the draw
completes. Sticky bits are cleared by writing ones to ERROR_CLEAR.

6. Clocks, resets and test
==========================

6.1 Clocks
----------

The clocks are listed in the table below.

=========  ===========  ===========  ================================
Clock      ``func``     ``shift``,   Domain
                        ``capture``
=========  ===========  ===========  ================================
``clk``    7.5 ns       40 ns        Tiles, stores, feeder, drain, core
                                     side of the register port
``pclk``   20 ns        40 ns        Register port front end
=========  ===========  ===========  ================================

6.2 Resets
----------

``rst_n`` and ``prst_n`` each assert asynchronously and are released through
a two-flop synchronizer (``vsp_sync``) in their own domain. ``test_mode``
bypasses both synchronizers.

A core reset alone stops and empties every tile, the feeder and the drain,
closes the draw and returns the control registers to their reset values,
except for a write repeated as section 6.3 describes. The SRAM contents are
kept. The registers that drive the store SRAMs' enables, write strobes and
rows (the instruction copies, the constant arbiter and store, the store
write strobes of the register port and ``ctl_start``) take a copy of the core
reset that asserts and releases two ``clk`` edges after the core reset, so
that these pins change only just after a rising edge and a store write that
the reset cuts keeps its row. ``test_mode`` bypasses that copy as well. The
tile registers (section 4.5) are not reset. While the core is in
reset ``vin_ready`` and ``vout_valid`` are low, and the register port does
not acknowledge an access that needs the core.

A peripheral reset alone resets the front end of the register port only, and
the core keeps running. An access in flight then either completes in the
core or is dropped whole, and it is not acknowledged.

6.3 Register port crossing
--------------------------

The front end holds the address, data and direction of an access in
registers that are not reset, and raises a request level that crosses to the
core through ``vsp_sync``. The core performs the access once and raises an
acknowledge level that crosses back through ``vsp_sync``, and read data is
held while it crosses. The request drops once ``reg_ack`` rises, so the core
never repeats an acknowledged access on its own. Each side's reset state
reaches the other through a ``vsp_sync``, so the front end neither launches
nor acknowledges while the core is in reset, and the core ignores the
request while the front end is in reset. A STATUS read during a core reset is
answered by the front end with the reset values, CORE_RESET set and
``NUM_REGS``. Every other read, including STATUS after a peripheral reset, is
answered by the core. If a core reset starts within two ``pclk`` cycles after
``reg_ack`` rises, a write may be performed again after the reset without a
second acknowledge, and then takes effect after the reset. ENTRY, IN_MAP or
OUT_MAP then holds the written value instead of its reset value. A store
word is written again with the same data, or for the first time if the
write was dropped during a draw. A DRAW write of a nonzero count is refused
with ERR_SETTINGS, because the reset has cleared the settings.

6.4 Scan and clock gating
-------------------------

Scan is full. Every flip-flop is on a chain, and chains do not mix clock
domains. Each tile has four chains on ``scan_in[3:0]`` and
``scan_out[3:0]``. At the top, chain k (0 to 3) runs through chain k of
tiles 0, 1, 2 and 3 in that order, chain 4 holds the top's ``clk``
flip-flops and chain 5 its ``pclk`` flip-flops. ``scan_en`` selects shift.
``test_mode`` is high in ``shift`` and ``capture``.

Clock gates are instantiated through ``vsp_clock_gate`` (on
``sg13g2_slgcp_1``), whose test enable is ``scan_en``. They gate the register
file by register and component, the pipeline registers by stage valid, and
the instruction queue and constant buffer by entry, since the kit has no
flip-flop with an enable.
