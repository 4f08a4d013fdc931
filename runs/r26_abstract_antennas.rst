=====================================================
R26: antenna values in the abstracts, near-limit diodes
=====================================================

R26 routes the top again from its floorplan stage on a tile abstract that
carries antenna values, adds diodes at the gates near the antenna limit
after the top's ECO, and runs the antenna check on the new top GDS. The
tile's layout is R25's.

1. Cause
========

The antenna check on R25's top GDS (section 9.11 of the verification
document) found four gates over the limit of 200. The worst, 511.2 from
Metal2, lay inside ``u_tile2`` on the tile input ``fetch_data[64]``: the
top's net ``fetch_data[192]`` runs 254 um up Metal2 from the pin, and the
diode beside the pin joined it only through a 3.4 um jog on Metal3. The
tile's abstract, as ``write_abstract_lef`` writes it, had no antenna
values, so the top's ``check_antennas`` saw no gate behind the pin and
passed the net.

The other three were top-level gates that ``check_antennas`` read at
199.58 to 199.80 and the GDS at 200.4 to 203.4. After the detailed route
the flow's antenna rounds repair only what ``check_antennas`` finds over
the limit: ``repair_antennas`` on a routed database found the same nets
with margins of 30%, 10% and 5% of the limit, that is, it takes no margin
there.

2. Repairs
==========

- Each signal pin of an abstract now carries antenna values
  (``flow/scripts/lef_antennas.py``, run by ``views.tcl``; commit
  423d133): the block's own wire and vias on the pin's net by layer, and
  on an input the smallest gate on that net. The tile's abstract gives a
  gate to all 266 inputs (0.1092 um2 at 231 of them). No pin gets a
  diffusion area. The tile's timing models came out byte for byte as
  before.
- With that abstract, ``check_antennas`` on R25's routed top finds
  ``fetch_data[192]`` and four more tile inputs whose diode joins above
  the route's own metal. The installed ``check_antennas`` does not add a
  pin's ``ANTENNAPARTIALMETALAREA``: it read 464.9 for the first, where
  the GDS read 511.2 with the tile's own 4.79 um2 of Metal2.
- After the ECO the top puts a diode beside each gate pin within 5% of the
  limit (``flow/scripts/eco_antenna.tcl``, before the hold round; commit
  ef460e4). ``antenna_candidates.py`` bounds each net's ratio by all its
  metal, with the macro pins' own metal from their abstracts, over its
  smallest gate; ``check_antennas -verbose`` runs on the nets whose bound
  reaches 190, and each macro pin's own metal over its gate is added to
  the ratio reported for it. On R25's ECO database with the new abstract
  it found 35 pins, among them the three top gates above (199.58 to
  199.80) and the tile input ``u_tile2/fetch_data[64]`` (509.4 with the
  tile's own metal), and left 1 after one round.

3. Runs
=======

``make tile-views TILE_VIEW_STAGE=final`` wrote the new tile abstract.
``make top-gds top-views`` with the default threads (4, and 8
for detailed routing) then built the top from its floorplan stage on the
content of commit ef460e4 (03:31 to 04:41; the run was stopped once after
its detailed route and continued from that database, so that the ECO ran
with its new round). The new checkout had given the stream script a later
date than the tile's GDS, so the tile's GDS was streamed again from R25's
unchanged database. The top's first sign-off run then stopped at LVS,
since no tile sign-off had passed on that GDS, and was ended. ``make
signoff-tile-run`` with ``--record`` (05:10 to 06:21, four jobs, beside
the antenna check) read SIGNOFF PASS on it, 27 checks, with R25's figures:
setup +0.262 ns, hold +0.015 ns, drop 0.058%, mutants 30 of 30 and 16 of
20. ``make signoff-top-run`` with ``--record`` then ran the top's sign-off
again (06:22 to 06:56, four jobs): SIGNOFF OPEN, 29 checks passed,
with DRC and LVS clean, port skew 0.429 ns, clock slew 94.9 ps, drop
0.172%, mutants 27 of 30 and 20 of 20, coverage 100% and 100%, and the two
gate-level ``core_reset`` runs open as tool rows, as in R24 and R25.

The top's figures are listed in the table below, against R25.

==================================  ==================  ==================
Figure                              R25                 R26
==================================  ==================  ==================
Diodes placed before global route   2,380               2,380
Global route, slow setup            +0.002 ns           +0.002 ns
Global route overflow               0                   0
Nets over the antenna limit after   not recorded        118, then 9, then
the detailed route, by round                            none
Detailed route markers              0                   0
ECO                                 --                  161 cells changed
                                                        or moved, 304 nets
                                                        routed again, 0
                                                        markers
Near-limit round                    --                  4,353 nets checked,
                                                        26 diodes, 25 nets
                                                        routed again, 0
                                                        markers, none left
Hold round                          2 buffers, 4 nets   nothing to repair
Final setup, slow (flow)            +0.115 ns           +0.063 ns
Final hold, fast (flow)             +0.050 ns           +0.021 ns
Sign-off setup and hold             +0.115, +0.057 ns   +0.076, +0.028 ns
Sign-off verdict                    OPEN (gatesim)      OPEN (gatesim)
Flat timing, largest skew           0.392 ns            0.385 ns
==================================  ==================  ==================

4. Antennas on the GDS
======================

``make own-antenna ANTENNA_THREADS=6`` on the final top GDS (04:42 to
05:48, beside the sign-off runs) read all 31 rules and found no marker:
verdict PASS. The tiles and SRAMs lie inside that GDS, so the tile inputs
and the SRAM inputs are among the gates it checked.

5. Not run or open
==================

- Flat timing fails on skew alone (0.385 ns against 0.300 ns).
- The top's gate-level ``core_reset`` runs stay open as tool rows.
- The antenna check was not run on the tile's GDS alone, whose inputs have
  no drivers there; the top's GDS holds the tiles.
- The installed ``check_antennas`` leaves out a macro pin's own metal;
  the near-limit round adds it, from all layers and over the pin's
  smallest gate, which overstates it.
