# =============================================================================
# vsp_top.tcl : implementation settings of the shader array top
# =============================================================================

set flow_corners   {slow}
set macro_masters  {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set block_views    [list vsp_tile $::env(BUILD)/vsp_tile/vsp_tile.lef]

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
set synth_period_ps   7500
set synth_blackboxes  {vsp_tile}
set synth_macro_libs  [lmap master $macro_masters {
  string cat $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/ $master _slow_1p08V_125C.lib
}]
set synth_dont_use    {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set synth_abc_driver  sg13g2_buf_4
set synth_abc_load    6.0

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The spine, between the tiles' top edge and row 1, is 257.04 um tall. At
# 181.44 um (run R22) the global route's guides gave the spine's gcells 16
# to 20 nets on Metal3, which has 17 tracks a gcell, and the detailed route
# stalled at 41 markers below the east edge of row 1's centre gap. Every row
# above the tiles moved north by one TopMetal2 strap pitch (75.60 um), so
# that the rows keep their place in the supply grid.
set die_area          {0 0 3370.56 2492.62}
set core_area         {0 0 3370.56 2491.02}
set signal_layers     Metal2-Metal5
set layer_adjustment  {Metal2 0.3 Metal3 0.2 Metal4 0.1 Metal5 0.1}

# Row pieces between macros that are shorter than a pair of TopMetal1 straps
# would get no supply, so they are removed and left to routing.
set row_min_width     80.0

# Rows are cut this far (x and y in um) around each macro. The first row
# above a macro row starts 2.18 um over the macros' top edge, too close for
# the grid's via stacks: its VSS rail got no vias over the macros and was
# fed only from the gaps, up to 600 um away, which gave 2.7% of drop there.
# That row is therefore cut as well.
set row_halo          {2.0 4.0}

# The centre gaps of the three macro rows carry the buses between the north
# edge, the channels and the spine, and take no cells. Row 3's gap keeps its
# top 59 um (about 15 rows) for the north edge's port buffers: with the
# whole gap blocked, the legalizer moved the buffers of its 55 register
# pins to the gap's south-west corner below the row, where 77 buffers in one
# 50 um square held all but three of the detailed route's last markers
# (run R15b).
set place_blockages {
  1589.28 1950.48 1781.28 2069.26
  1512.64 2162.16 1857.92 2280.94
  1571.36 2373.84 1799.20 2433.00
}

# Instance pattern, lower-left corner in um, orientation. Tiles 2 and 3 are
# mirrored so that every tile's hub pins face the centre. The instruction
# banks take the north row, where only the north edge's pins cross them.
set macros {
  {^u_tile0$}                               0.00 0.00 R0
  {^u_tile1$}                             850.08 0.00 R0
  {^u_tile2$}                            1700.16 0.00 MY
  {^u_tile3$}                            2550.24 0.00 MY
  {^u_const_store\.g_bank\[0\]\.u_low\.}   319.52 1950.48 R0
  {^u_const_store\.g_bank\[1\]\.u_low\.}   992.80 1950.48 R0
  {^u_const_store\.g_bank\[0\]\.u_high\.} 1781.28 1950.48 R0
  {^u_const_store\.g_bank\[1\]\.u_high\.} 2454.56 1950.48 R0
  {^u_vertex_in\.u_buffer_low\.}           159.84 2162.16 R0
  {^u_vertex_in\.u_buffer_high\.}          916.16 2162.16 R0
  {^u_drain\.u_buffer_low\.}              1857.92 2162.16 R0
  {^u_drain\.u_buffer_high\.}             2614.24 2162.16 R0
  {^u_fetch_a\.u_bank_even\.}                0.00 2373.84 R0
  {^u_fetch_a\.u_bank_odd\.}               786.88 2373.84 R0
  {^u_fetch_b\.u_bank_even\.}             1799.20 2373.84 R0
  {^u_fetch_b\.u_bank_odd\.}              2586.08 2373.84 R0
}

# Nets through the gaps of the macro rows (name, bottom of the row, x0, x1,
# nets) and across the busiest cut of the spine (y0, y1, nets), as counted in
# the floorplan document.
set route_gaps {
  row1_west    1950.48    0.00  319.52 148
  row1_gap1    1950.48  916.00  992.80 148
  row1_centre  1950.48 1589.28 1781.28 384
  row1_gap3    1950.48 2377.76 2454.56 148
  row1_east    1950.48 3051.04 3370.56 148
  row2_west    2162.16    0.00  159.84 148
  row2_gap1    2162.16  756.32  916.16 148
  row2_centre  2162.16 1512.64 1857.92 170
  row2_gap3    2162.16 2454.40 2614.24 148
  row2_east    2162.16 3210.72 3370.56 148
  row3_centre  2373.84 1571.36 1799.20 100
}
set route_spine {1693.44 1950.48 409}

# Pin groups: edge, range along it in um, ports. The north edge's pins lie
# over the centre gap of the instruction row, with the clock at its centre.
set pin_layers_vertical    {Metal2 Metal4}
set pin_layers_horizontal  {Metal3 Metal5}
set pin_fixed {
  clk Metal4 1685.28 2492.62
}
set pin_groups {
  input    left  2073.60 2156.60 {vin_*}
  output   right 2073.60 2156.60 {vout_*}
  register top   1576 1675 {reg_* pclk prst_n}
  test     top   1695 1795 {rst_n scan_* test_mode}
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set scan_chains       2
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_enable_port  scan_en
set scan_domains      {clk {4} pclk {5}}
set scan_first_stage  {*stage1*}

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
set pdn_connections {
  VDD {^VDD$}        power
  VDD {^VDD!$}       power
  VDD {^VDDARRAY!$}  power
  VSS {^VSS$}        ground
  VSS {^VSS!$}       ground
}
set pdn_pin_layers    {TopMetal1 TopMetal2}
set pdn_rail_width    0.44
set pdn_straps        {TopMetal1 2.20 75.60 13.60 TopMetal2 2.20 75.60 13.60}
set pdn_connects      {Metal1 TopMetal1 TopMetal1 TopMetal2}

# Metal5 straps across the blocks' upright Metal4 supply pins.
set pdn_macro_grids {
  sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
       Metal5 2.00 20.00 5.00 {Metal4 Metal5 Metal5 TopMetal1}
  tile {vsp_tile}
       Metal5 2.00 40.00 10.00 {Metal4 Metal5 Metal5 TopMetal1}
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density     0.55
set place_timing      1
set place_routability 1
set util_exclude      {0 0 3370.56 1693.44}
set congestion_map    1

# Macro rows and their gaps, in the order in which nets are led through them
# (bottom, top, gaps as x0 x1 in um). Row 2 is given only the part of its
# centre gap that lies over row 1's, so that a buffer there serves both rows.
set cross_rows {
  row2 {2162.16 2280.94 {0.00 159.84 756.32 916.16 1589.28 1781.28 2454.40 2614.24 3210.72 3370.56}}
  row1 {1950.48 2069.26 {0.00 319.52 916.00 992.80 1589.28 1781.28 2377.76 2454.56 3051.04 3370.56}}
}
set cross_buffer      sg13g2_buf_4

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The SRAMs and the tiles leave the clock net while the registers' tree is
# built. The tiles then get a tree of their own, the SRAMs join leaf nets of
# the registers' tree, and a chain of buffers delays the registers' tree
# until its registers are clocked with the tiles' registers, a tile's
# insertion delay after its pin.
set closing_corners       {slow fast}
set cts_cluster_size      8
set cts_cluster_diameter  60
set cts_buffer_distance   100
set cts_buffers           {sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer       sg13g2_buf_16
set cts_late_macros       {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist vsp_tile}
set cts_sram_buffer       sg13g2_buf_8
set port_trees            {scan_en}
set port_tree_buffer      sg13g2_buf_4
set repair_setup_margin   0.0
set repair_hold_margin    0.05

# A clock pin farther than this (um) from the driver of its tree net gets a
# buffer of its own in the ECO: the tree builder left one register 810 um
# from its branch buffer (run R14), while leaf nets reach about 340 um.
set eco_clock_sink_distance 450

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# The spine's horizontal tracks run short where the buses leave row 1's centre
# gap for the hub, so Metal3 and Metal5 keep more of them for routing.
# The incremental routes of run R15 overflowed by one horizontal track in a
# few gcells along the east edge of the spine below row 1 (x 1,785 um,
# y 1,418 to 1,577 um), so Metal3 kept 95% of its tracks and Metal4, 9%
# used, all of them. After run R16's placement the first global route still
# overflowed by one track in one gcell there (x 1,786 um, y 1,498 um, 31
# nets on 30 tracks), so Metal3 keeps all of its tracks as well.
set route_layer_adjustment {Metal2 0.3 Metal3 0.0 Metal4 0.0 Metal5 0.0}

# Below row 1's centre gap the buses turn into the spine towards the hub, and
# the detailed route stalled there on Metal2 shorts among the hub's cells,
# under both edges of the gap. Metal2 keeps less of its capacity there, so
# that the buses come down on Metal4 and leave Metal2 to the cells' pins.
# The area keeps to the gcells (7.2 um) that lie wholly in the spine: in run
# R22 it reached into the gcell rows over the tiles and under the macros,
# whose blocked edges have no capacity, and the router's reduction wrapped
# their capacity round to 65,535 tracks (GRT-0114; 815,786 Metal2
# resources against 441,572 before the adjustments).
# Each entry: layer, adjustment, x0 y0 x1 y1 in um.
set route_region_adjustment {
  Metal2 0.6 1560.00 1700.00 1810.00 1943.00
}
set route_overflow_limit  0

# Extraction scales for the closing stages and the views: sign-off times the
# slow corner at maximum RC and the fast one at minimum RC, about 11% either
# side of the kit's nominal rules.
set rc_corner_factors     {slow 1.12 fast 0.88}
# Two repair rounds, as in the tile: in run R14 the incremental global route
# after the first round's 683 buffers detoured a net of two pins 145 um
# apart in the spine to 0.5 pF (-1.964 ns), and the second round repairs
# what the first round's reroute broke.
set route_repair          2

# Each round repairs slew and capacitance again before timing: the
# incremental routes of R14's rounds left 40 slew and 6 capacitance misses
# on nets that they detoured, which the ECO on the routed database does not
# repair.
set route_round_design    1

# Slew and capacitance are repaired at the global route with a fifth of
# each limit to spare (10% elsewhere), for the rest of the estimate's error
# and because the ECO on the routed database repairs no slew. The margin was
# one half while the estimate took Metal5 at 0.086 fF/um: in run R13 the
# extracted nets from the constant store's capture registers across the
# spine read up to 1.8 times their global-route capacitance. On the fitted
# estimate (section 2.7 of the floorplan document) one half added 1,115
# buffers in the first round of run R15, and the incremental route then
# detoured nets of the register port's channel under the instruction banks
# (a net of two cells 62 um apart read 0.40 pF, -4.707 ns).
set route_limit_margin    20
set block_diodes          1
set antenna_diode         sg13g2_antennanp
set antenna_iterations    5
set antenna_ratio_margin  30
set route_antenna_rounds  3
set route_end_iteration   30

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------

# Plain fill only: the decap cells break M1.b beside routed wires.
set fill_cells            {sg13g2_fill_2 sg13g2_fill_1}
set view_sdc_corner       slow

# -----------------------------------------------------------------------------
# Slices
# -----------------------------------------------------------------------------

# Registers that would otherwise be placed across a macro row from the pins
# they serve: fetch capture and the register port under the instruction
# banks, the vertex input at the input buffer with its preload capture near
# the centre, the drain's write stage under the centre gaps and its output
# queue at the output buffer. Each region is x0 y0 x1 y1 in um.
set slice_columns     {}
set slice_fill        0.6
set slice_regions {
  input        0.00 2069.26 1150.00 2162.16
  preload   1150.00 2069.26 1512.64 2162.16
  centre    1512.64 2069.26 1857.92 2162.16
  output    1857.92 2069.26 3370.56 2162.16
  fetch_a      0.00 2280.94 1300.00 2373.84
  port      1300.00 2280.94 2070.56 2373.84
  fetch_b   2070.56 2280.94 3370.56 2373.84
}
set slice_rules {
  {^u_fetch_a\.}                                                        fetch_a
  {^u_fetch_b\.}                                                        fetch_b
  {^u_drain\.(g_entry|output_|vout_|queued|read_|write_entry|entry_last|pending|slot)}  output
  {^u_drain\.}                                                          centre
  {^u_reg_core\.}                                                       port
  {^u_reg_front\.}                                                      port
  {^u_vertex_in\.read_data}                                             preload
  {^u_vertex_in\.}                                                      input
}
# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------
# A register whose clock slew at the slow corner exceeds this (ns) gets a
# buffer of its own beside it, as a far one does (eco_clock_sink_distance).
# At 0.25 ns, u_drain.slots_used[1]_reg read 169.67 ps at sign-off's typical
# corner in run R21 (the limit is 150). The tile's value holds here too.
set eco_clock_sink_slew     0.21

# Scan links longer than this (um) leave their driver through a buffer of
# their own where the driver's setup slack is below eco_scan_link_slack (ns);
# run R16's sign-off missed setup on one such driver by 0.168 ns. A drive-2
# buffer drove 608 fF into a 600 um link at sign-off (limit 600), so the
# buffer is of drive 4.
set eco_scan_link_distance 150
set eco_scan_link_slack    0.3
set eco_scan_link_buffer   sg13g2_buf_4

# SRAM pins: sign-off read 0.612 ns of slew against 0.595 at one input, and
# 64.76 fF against 64 at one output, in run R16. The ECO keeps inputs under
# 0.55 ns and outputs under 56 fF.
set eco_macro_pin_slew 0.55
set eco_macro_pin_load 0.056

# An input pin farther than this (um) from its driver gets a buffer of its
# own instead (run R21: 0.846 ns at 370 um, after resizing).
set eco_macro_pin_distance 150
set eco_macro_pin_buffer   sg13g2_buf_4

# Registers that exchange data with a tile are clocked within the window
# (ns) of the tile's registers at the slow corner, the tile's taken as its
# clock pin plus the insertion delay that its view gives. On R16's route
# with R18's tile views, flat timing read the top's boundary registers
# between 3.06 ns (the fetch copies' gated capture trees) and 3.75 ns (the
# hub's select registers on one leaf), the tiles' registers between 3.27
# and 3.48 ns, and a skew of 0.453 ns against the 0.300 ns that the
# requirements allow. The ECO delays the tiles to the latest boundary
# register less the window, and the early registers' tree nodes, or the
# registers one by one, in steps of one buffer (about step ns at slow).
# A register is delayed only while it is early by more than 0.6 step, so
# the window of 0.12 ns holds the top's boundary registers within about
# 0.18 ns of the view's mean, and leaves the rest of the 0.300 ns to the
# tile's boundary registers, which flat timing of R16's route with R18's
# tile read within about 0.09 ns of that mean.
set eco_boundary_window 0.12
set eco_boundary_step   0.10
set eco_boundary_buffer sg13g2_buf_4
set eco_boundary_rounds 10
set eco_boundary_resize 0
# A delay buffer goes only on a clock net that spans at most this (um),
# since the ECO routes that net again (see boundary.tcl).
set eco_boundary_max_span 120

# Setup is repaired in the ECO to this margin (ns). Flat timing of run R23
# read -0.103 ns at slow from the hub's select register to a tile's load
# data (a chain of drive-1 buffers into the tile's input delay cell) where
# sign-off on the tile's views read the top met.
set eco_setup_margin 0.15

# The repair may insert buffers as well: in run R24's first ECO, sizing
# alone left -0.088 ns on the vertex input's converted data into
# u_buffer_high, driven by a nor3_2 into 0.133 pF (1.3 ns of slew).
set eco_setup_buffering 1

# The top's own registers clocked earlier than their mean by more than this
# (ns) at slow are delayed, in the steps of eco_boundary_step, after the
# tiles are balanced (see boundary.tcl):
# sign-off holds the registers on port paths within 0.5 ns of their mean,
# and in run R23 the vertex input's beat registers read 0.577 ns early.
set eco_early_window 0.35

# Layers of the clock nets that the ECO routes again (see eco.tcl).
set eco_clock_layers Metal4-Metal5

# Delay cells on setup paths with less than this slack (ns) at the ECO are
# swapped for shorter ones where hold allows: the SRAM data input's path of
# run R18 read met in the ECO and -0.090 ns at sign-off.
set eco_relief_slack 0.2
