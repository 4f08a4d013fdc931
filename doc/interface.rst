=====================================
Bayou-VSP interface
=====================================

1. Top ports
============

The ports of ``vsp_top`` are listed in the table below. Timing budgets are
given against the clock named in the last column, in the ``func`` mode.

================  =====  =====  ======  ===========================================  ==============
Port              Dir    Width  Edge    Function                                     Budget
================  =====  =====  ======  ===========================================  ==============
``clk``           in     1      north   Core clock, 7.5 ns                           --
``rst_n``         in     1      north   Core reset, active low                       asynchronous
``pclk``          in     1      north   Peripheral clock, 20 ns                      --
``prst_n``        in     1      north   Peripheral reset, active low                 asynchronous
``vin_valid``     in     1      west    Vertex input beat is valid                   4.9 ns, clk
``vin_ready``     out    1      west    Vertex input beat is accepted                4.9 ns, clk
``vin_data``      in     128    west    One FP32 vec4, x in bits 31:0                4.9 ns, clk
``vout_valid``    out    1      east    Vertex output beat is valid                  3.0 ns, clk
``vout_ready``    in     1      east    Vertex output beat is accepted               3.0 ns, clk
``vout_data``     out    128    east    One FP32 vec4, x in bits 31:0                3.0 ns, clk
``reg_req``       in     1      north   Register access request                      9.0 ns, pclk
``reg_ack``       out    1      north   Register access acknowledge                  9.0 ns, pclk
``reg_write``     in     1      north   1 for a write                                9.0 ns, pclk
``reg_addr``      in     12     north   Word address                                 9.0 ns, pclk
``reg_wdata``     in     32     north   Write data                                   9.0 ns, pclk
``reg_rdata``     out    32     north   Read data, valid while ``reg_ack`` is high   9.0 ns, pclk
``scan_en``       in     1      north   Scan shift enable                            test
``test_mode``     in     1      north   Test mode, bypasses the reset synchronizers  test
``scan_in``       in     6      north   Scan chain inputs                            test
``scan_out``      out    6      north   Scan chain outputs                           test
================  =====  =====  ======  ===========================================  ==============

1.1 Vertex ports
----------------

A beat is transferred on a rising edge of ``clk`` where valid and ready are
both high. ``vin_ready`` and ``vout_valid`` are driven from flip-flops.
``vout_valid``, once high, stays high with ``vout_data`` unchanged until the
beat is accepted, except in a core reset. The sender of ``vin_`` may raise
and drop ``vin_valid`` freely.

A draw of V vertices with IN_COUNT input attributes takes V x IN_COUNT beats
on ``vin_`` and gives V x OUT_COUNT beats on ``vout_``. The beats of one
vertex are its attributes in order, and vertices leave in the order they
came. Beats offered while ``vin_ready`` is low are not taken.

1.2 Register port
-----------------

An access is a four-phase handshake on ``pclk``. The host sets
``reg_write``, ``reg_addr`` and ``reg_wdata``, then raises ``reg_req``, and
holds all four until ``reg_ack`` is high. The port raises ``reg_ack`` when
the access has taken effect, with ``reg_rdata`` valid for a read. The host
then lowers ``reg_req``, and the port lowers ``reg_ack``. The next access
may start once ``reg_ack`` is low.

2. Register map
===============

Registers are 32 bits wide at word addresses. They are listed in the table
below. Bits not named read as 0. Writes to read-only bits and to unmapped
addresses are ignored, and unmapped and write-only addresses read as 0.

=============  ==============  ====  ===========================================================
Address        Name            Type  Contents
=============  ==============  ====  ===========================================================
0x000          STATUS          R     Bit 0 RUNNING, bit 1 ERR_WRITE, bit 2 ERR_SETTINGS,
                                     bits 7:4 FAULT (tiles 3 to 0), bit 8 CORE_RESET,
                                     bits 20:16 ``NUM_REGS``
0x001          ENTRY           RW    Bits 8:0, entry address of the draw's program
0x002          IN_MAP          RW    Bits 3:0 IN_BASE, bits 8:4 IN_COUNT (1 to 16)
0x003          OUT_MAP         RW    Bits 3:0 OUT_BASE, bits 8:4 OUT_COUNT (1 to 16)
0x004          DRAW            RW    Bits 15:0, vertex count. A write of a nonzero count opens
                                     a draw. A refused or dropped write leaves DRAW unchanged.
                                     A write of zero is stored
0x005          ERROR_CLEAR     W     Ones clear the matching sticky bits of STATUS (bits 7:1)
0x006          VERTICES_OUT    R     Bits 15:0, vertices output in the current or last draw.
                                     Cleared when a draw opens. A vertex counts once its last
                                     output beat is accepted
0x400-0x7FF    IMEM            W     Instruction addr[9:1]. addr[0] = 0: bits 31:0, held.
                                     addr[0] = 1: bits 63:32, and the word is written
0x800-0xFFF    CONST           W     Constant addr[10:2], FP32 component addr[1:0] (0 x to 3 w).
                                     x, y and z are held, and the write of w stores the vec4
=============  ==============  ====  ===========================================================

The reset values are 0, except STATUS.NUM_REGS. Each held half and
component has one holding register, which serves every address and is not
reset. The high half (w) writes the word (vec4) at its own address with the
low half (x, y and z) last written. An instruction write goes to both
instruction copies. Constant components are rounded to FP24 as attributes
are.

3. Tile ports
=============

Every tile port is on the tile's north edge. Every output leaves a
flip-flop and every input goes straight to a flip-flop, so timing between
the levels is a whole cycle of wire. Cycle numbers below count rising edges
of ``clk`` as seen at the tile's pins. The ports are listed in the table
below.

==================  =====  =====  ============================================================
Port                Dir    Width  Function
==================  =====  =====  ============================================================
``clk``             in     1      Core clock
``rst_n``           in     1      Reset, active low, already synchronized by the top
``fetch_req``       out    1      Pair request, at most one in two cycles
``fetch_addr``      out    8      Pair address (PC bits 8:1)
``fetch_epoch``     out    3      Epoch of the request
``fetch_valid``     in     1      Pair reply
``fetch_data``      in     128    Even word in bits 63:0, odd word in bits 127:64
``fetch_repoch``    in     3      Epoch of the reply, as requested
``const_req``       out    1      Constant request, at most one a cycle
``const_addr``      out    9      Constant address
``const_id``        out    6      Epoch (bits 5:3) and constant-buffer entry (bits 2:0)
``const_ack``       in     1      Reply to a request
``const_gnt``       in     1      1: granted, 0: lost
``const_ack_id``    in     6      Identifier of the request replied to
``load_valid``      in     1      Load bus carries a constant or a preload
``load_const``      in     1      1: constant for ``load_id``. 0: preload of register
                                  ``load_id[3:0]``
``load_id``         in     6      Constant identifier, or register index
``load_data``       in     96     vec4 FP24, x in bits 23:0
``drain_req``       in     1      Read a register for the drain
``drain_reg``       in     4      Register index
``drain_valid``     out    1      Drain reply
``drain_data``      out    96     vec4 FP24 read
``ctl_start``       in     1      Start a thread
``ctl_entry``       in     9      Entry address for ``ctl_start``
``ctl_idle``        out    1      The tile is idle (specification, section 4.4)
``ctl_fault``       out    1      The last thread ended on a fault
``scan_en``         in     1      Scan shift enable
``scan_in``         in     4      Scan chain inputs
``scan_out``        out    4      Scan chain outputs
==================  =====  =====  ============================================================

The cycle relations are given in the table below, for a request on the
pins in cycle n.

=================================  ==============================================
Event                              Reply on the pins
=================================  ==============================================
``fetch_req``                      ``fetch_valid`` in cycle n + 4 or n + 5
``const_req``                      ``const_ack`` in cycle n + 2
``const_req``, granted             ``load_valid`` with the constant in cycle n + 3
``drain_req``                      ``drain_valid`` in cycle n + 2
``ctl_start``                      ``ctl_idle`` low from cycle n + 2
=================================  ==============================================

A reply whose epoch differs from the tile's current epoch is dropped, and a
lost request with an old epoch is not sent again. The top sends a preload or
``drain_req`` only while ``ctl_idle`` is high, and never in the cycle of a
constant for that tile. ``ctl_start`` clears the stack, the condition codes
and the fault flag, and advances the epoch.

4. Ordering and shared resources
================================

The outcome wherever requests can meet on one address or resource is listed
in the table below.

===========================================  ==================================================
Case                                         Outcome
===========================================  ==================================================
Two or more tiles ask one constant bank      Requests with the winner's address are all granted
for the same address in one cycle            in that cycle, from one read
Two or more tiles ask one bank for           One address is granted, by owed order and then
different addresses                          round robin. Every request is granted within four
                                             rounds
Both slots of a word write one component     The scalar result is kept
of one register
Store write through the register port        Dropped, STATUS.ERR_WRITE is set
while a draw runs
ENTRY, IN_MAP, OUT_MAP or DRAW write while   Dropped, STATUS.ERR_WRITE is set, for a DRAW
a draw runs                                  write of zero too
DRAW write of a nonzero count whose          No draw starts, STATUS.ERR_SETTINGS is set
settings do not fit ``NUM_REGS``
DRAW write of zero while no draw runs        No draw starts and no error is set, whatever
                                             the settings
Register access during a core reset          A STATUS read is answered, with CORE_RESET set.
                                             Any other access waits and takes effect once
                                             after the reset ends, then is acknowledged
Write acknowledged less than two ``pclk``    May take effect once more after the reset
cycles before a core reset starts            (specification, section 6.3)
Register access during a peripheral reset    ``reg_ack`` stays low. An access in flight
                                             completes in the core or is dropped whole, and
                                             is not acknowledged
STATUS read just after a peripheral reset    Answered by the core once the front end has left
                                             reset
Push onto a full stack, RET or ENDLOOP on    The thread ends, the tile's STATUS.FAULT bit is
an empty stack, PC past address 511          set, and the vertex's outputs are still drained
Vertex input and the feeder on the input     Order free. Throughput only
buffer in one cycle
Drain and vertex output on the output        Order free. Throughput only
buffer in one cycle
Host writes and tile reads of one store      Cannot meet, since store writes are dropped
                                             while a draw runs
===========================================  ==================================================
