=====================================
Bayou-VSP design review
=====================================

1. Scope
========

The architecture was reviewed before design work against the requirements
alone. Each finding below was shown with a concrete failing case, and the
architecture was changed before the RTL was written. A second reading of the
architecture added findings 10 to 12, and the floorplan derivation added
finding 13. The test or run named in the last column covers each finding.
Runs are those of the top-level testbench (``+test=NAME``), and figures are
recorded in ``runs/``.

2. Findings
===========

The findings are listed in the table below.

===  ========================================  ========  ============================================  ==============================
No.  Failing case                              Severity  Fix                                           Covered by
===  ========================================  ========  ============================================  ==============================
1    A constant request that lost arbitration  High      Constants are prefetched from the             ``conflicts`` (forced conflicts
     replayed up to four issued words. A                 instruction queue ahead of issue, and         on CALL, RET, ENDLOOP and END
     replayed CALL, RET or loop end changed              replies may complete out of order. Nothing    words, against the model)
     the stack twice, an END had already                 that has issued is ever cancelled
     stopped fetch, and the loser was no
     longer buffered
2    Round robin did not bound retries. Two    High      A tile that loses a bank is owed it and is    ``conflicts`` (two tiles in
     tiles running one program two cycles                served first, oldest loss first. No request   period-matched loops on one
     apart could starve each other and stall             waits more than four rounds                   bank), and an assertion in the
     the in-order drain                                                                                arbiter on every run
3    One write port served two result slots,   High      Two write ports and two bypass sources. The   ``random`` (both slots paired,
     so ADD r2 with RCP r5.x lost a result               scalar result wins on a shared component      overlapping destinations)
4    A two-entry fetch buffer overflowed when  Medium    Eight-entry queue. A pair is requested only   ``flow`` (a stall at each word
     the second word of a pair stalled                   with room for it and every pair in flight     position, branches to even and
                                                                                                       odd targets)
5    Two output credits against a 12-cycle     Medium    Results stay in registers and are drained     ``workload`` (cycles a vertex
     loop cost about 10 cycles a vertex                  after END while the next inputs are           against the limit of 24)
                                                         preloaded
6    A toggle synchronizer on the register     High      Four-phase level handshake whose idle state   ``core_reset``,
     port lost its phase when one domain was             is the reset state of both sides. Each        ``periph_reset`` (resets in
     reset alone, replaying or inventing an              side's reset is synchronized into the other   both handshake phases, access
     access                                                                                            in the first cycle after)
7    A draw with more attributes than          Medium    Settings that do not fit ``NUM_REGS`` are     ``regport`` (out-of-range
     ``NUM_REGS`` preloaded registers that               refused and set ERR_SETTINGS                  counts, no draw starts)
     do not exist
8    Instruction banks next to the tiles put   High      Constants form row 1, instruction banks       Net counts in the floorplan
     about 550 nets through 212 um of gaps in            move to row 2. Gaps sized at no more than     document, and global route of
     row 1                                               half their Metal2 and Metal4 tracks           the first placement
9    A 110 um spine carried about 474 nets at  Medium    ``load_`` and ``drain_`` buses run straight   Cut counts in the floorplan
     its busiest cut, 90% of its tracks                  to the hub. Spine sized at no more than 55%   document, and global route of
                                                         of its tracks, about 170 um                   the first placement
10   The next vertex's preload overwrote       High      A tile is preloaded only after the drain has  ``drain_overlap`` (overlapping
     output registers not yet drained when               read its last output register                 and identical ranges, tiles
     the register ranges overlap                                                                       finishing together)
11   Prefetch went on past END, and a late     High      END empties the queue, stops requests and     ``conflicts`` (END as a branch
     constant met a preload on ``load_``                 advances the epoch. Idle waits for every      target, followed by words that
                                                         outstanding constant                          name constants)
12   The end of a draw was undefined, so       Medium    A draw has a vertex count and runs until its  ``regport`` (store writes after
     store writes could change a running                 last output beat is accepted. Store and       the last input beat, before the
     program                                             settings writes are dropped meanwhile         last output beat)
13   Row 1 openings were taken as about        Low       Sizes are derived from the macro LEFs in the  Floorplan document
     480 um, but four constant macros with               floorplan document
     60 um gaps leave 392 um at each end
===  ========================================  ========  ============================================  ==============================

One finding was not taken. It held that setting ``NUM_REGS`` from the first
cell count adds logic to reach a size. The requirements name the register
count as the sizing parameter and accept 8 to 16 registers with throughput
unchanged, so the specification, the model and the testbench hold for any
value in that range, and the value is set from the first synthesis.
