=====================================================
R25: diodes at the SRAMs' inputs, antennas on the GDS
=====================================================

R25 builds both levels again from an empty build folder, with a diode
beside every SRAM input at the top and a hold round after the top's ECO,
and adds an own check that runs the kit's antenna deck on the top's GDS.

1. Cause
========

Sign-off's antenna check and the flow's ``check_antennas`` read the routed
database, in which the SRAMs and the tile are abstracts. The metal and gates
inside them count in the GDS but are seen by neither. On R24's top GDS the
net into ``u_const_store.g_bank[0].u_high.u_macro/A_ADDR[5]`` reached a
ratio of 227 on Metal3 against 200, with the SRAM's own wire and gates
counted and its driver joined only through a higher metal. The kit's own
``antenna.drc`` passes such a net, since it lets any diffusion on a net
protect every gate of it.

2. Repairs
==========

- A diode now stands beside each SRAM input that no tie cell drives, as
  beside the tiles' inputs and the gates that the tiles drive (commit
  21c3350): 2,380 diodes in all, 784 of them at the SRAMs.
- ``scripts/antenna_gds.py`` runs a copy of the kit's deck, made at run
  time, in which a diode or driver counts only from the layer that joins
  it (commit 78c6402). Its bad input, an inverter on 300 um of Metal2 that
  reaches a diode only through Metal3, reads 372.6 and is rejected; the
  kit's deck as installed finds nothing in it.
- The first top ECO of the run ended with hold at -0.033 ns (sign-off
  -0.017 ns) at ``u_drain.u_buffer_low.u_macro/A_DIN[45]``: its route and
  antenna round had laid ``u_drain.u_buffer_low.wdata[45]`` again at
  0.059 pF against 0.104 pF, which the repair had timed. The ECO stage of
  the top now ends with a hold round on its own extraction (commit 2054ba4),
  which added 2 delay buffers and routed 4 nets.

3. Runs
=======

``make tile THREADS=10 ROUTE_THREADS=10`` at commit 21c3350 (21:29 to
22:54) repeated R24's tile: global route -0.312 ns (TNS -3.789), final
+0.256/+0.016 ns. ``make signoff`` with ``--record`` for both levels then
ran the tile's sign-off (SIGNOFF PASS, 27 checks) beside the top's flow.
The top's first sign-off run failed on the hold miss above and was stopped
with the rest of the target. The hold round was run on that ECO database
with 6 threads, and ``make top-gds top-views`` finished the top from it;
the top's sign-off (``make signoff-top-run`` with ``--record``) and the own
scripts were then run on their own.

The top's figures are listed in the table below, against R24.

==================================  ==================  ==================
Figure                              R24                 R25
==================================  ==================  ==================
Diodes placed before global route   1,593               2,380
Global route, slow setup            +0.001 ns           +0.002 ns
Global route overflow               0                   0
Detailed route markers              0                   0
Final setup, slow (flow)            +0.136 ns           +0.115 ns
Final hold, fast (flow)             +0.023 ns           +0.050 ns
Sign-off setup and hold             +0.140, +0.031 ns   +0.115, +0.057 ns
Sign-off verdict                    OPEN (gatesim)      OPEN (gatesim)
Flat timing, largest skew           0.455 ns            0.392 ns
==================================  ==================  ==================

4. Antennas on the GDS
======================

On the top's GDS of the first ECO, before the hold round, the check found
four gates over the limit (40 markers, 64 minutes with four threads):

=====================================================  ===========  ======
Gate                                                   First rule   Ratio
=====================================================  ===========  ======
``u_tile2/hold23199`` (tile input ``fetch_data[64]``)  Metal2       511.2
``hold13589`` (``u_drain.u_buffer_low.wdata[36]``)     Metal3       203.4
``place10264`` (``load_data[87]``)                     Metal3       200.4
``_09306_`` (``preload_data[77]``)                     Metal4       200.4
=====================================================  ===========  ======

No SRAM input is among them. The first is a tile input whose top-level
route runs 254 um up Metal2 from the pin, with the pin's diode joined by a
3.4 um jog on Metal3, so that the Metal2 below the jog has no diode. The
other three are top-level gates that ``check_antennas`` passes, within 1.7%
of the limit.

The final GDS, after the hold round, gave the same four gates and 40
markers (``make own-antenna``, 61 minutes with six threads). No SRAM input
is over the limit. The tile input stays a miss: a diode on the pin's own
Metal2 track, so that the router joins it there, has not been tried.

5. Not run or open
==================

- Flat timing fails on skew alone (0.392 ns against 0.300 ns).
- The top's gate-level ``core_reset`` runs stay open as tool rows.
- The antenna check was not run on the tile's GDS alone, whose inputs have
  no drivers there; the top's GDS holds the tiles.
