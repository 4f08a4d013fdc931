# =============================================================================
# vsp_tile.tcl : implementation settings of the shader tile
# =============================================================================

set flow_corners   {slow}
set macro_masters  {}
set block_views    {}

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The scalar unit's table bits are mapped one by one, so that their gates
# stay beside the register each feeds (run R17).
set synth_period_ps      7500
set synth_blackboxes     {}
set synth_kept_modules   {vsp_scalar_table_bit}
set synth_kept_delay_ps  1500
set synth_macro_libs     {}
set synth_dont_use       {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set synth_abc_driver     sg13g2_buf_4
set synth_abc_load       6.0

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
set die_area          {0 0 820.32 1693.44}
set core_area         {0.96 3.78 819.36 1689.66}
set signal_layers     Metal2-Metal4
set layer_adjustment  {Metal2 0.65 Metal3 0.5 Metal4 0.15}
set row_min_width     0
set row_halo          {2.0 2.0}
set place_blockages   {}
set macros            {}

# Pin groups along the north edge, west to east, as ranges of x in um. The
# fetch group lies under the top's nearest row opening and the hub group
# faces the hub. Tiles 2 and 3 are mirrored at the top.
set pin_layers_vertical    Metal2
set pin_layers_horizontal  Metal3
set pin_groups {
  fetch   top  30 230 {fetch_*}
  control top 380 460 {clk rst_n scan_en scan_in* scan_out*}
  hub     top 540 810 {load_* const_* ctl_* drain_*}
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set scan_chains       4
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_enable_port  scan_en
set scan_domains      {clk {0 1 2 3}}
set scan_first_stage  {*stage1*}

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
set pdn_connections {
  VDD {^VDD$} power
  VSS {^VSS$} ground
}
set pdn_pin_layers    Metal4
set pdn_rail_width    0.44
set pdn_straps        {Metal4 1.60 50.40 10.08}
set pdn_connects      {Metal1 Metal4}
set pdn_macro_grids   {}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# The outline is 120 rows taller than the first one (1,239.84 um). Metal3 is
# the only horizontal routing layer, and the swizzle and operand buses cross
# every column on it. In run R21 (368 rows) the nets crossing column s used
# 85 to 98% of its Metal3 tracks in 25 um windows over most of the column's
# height and the north band, against 50% over the whole tile, and the
# detailed route's last markers lay there. With 80 more rows the same nets
# find about 22% more tracks. The density target follows the placed
# utilization (about 47%) a few points above it.
set place_density     0.51
set place_timing      1
set place_routability 0
set util_exclude      {}
set congestion_map    0

# The scalar unit's tables are about 1,640 small gates in the fan-in of its
# base and step registers. Global placement packs them at the east edge of
# column s at about 50 cells in 625 um2, and that square held most of the
# detailed route's markers in runs R8, R12 and R14 (918 of 2,475 in R14)
# at 58% utilization. Global placement does not see padding, the legalizer
# does. With two sites on each side of those gates, 852 of the 939 markers
# left after run R15's fourteenth iteration still lay among them (x 425-475,
# y 225-325 um; shorts on Metal2, Metal3 and Metal4), with up to 151 of the
# gates in one 50 um square. Trial legalizations of R15's global placement:
#
#   padding (sites)          2      4      6
#   gates, densest square  151    101     80
#   pins, densest 25 um    178    198    178
#   wire length (HPWL)     +3%    +6%    +9%   against global placement
#
# Six sites (run R16) moved gates up to 208 um, and the tables' paths grew
# long wires: the first global route read -7.721 ns (a four-input NOR
# driving 0.272 pF into the step registers), and the first repair round's
# route overflowed one Metal3 gcell among the gates. A fence region and a
# partial placement blockage were tried as well: the region did not hold
# the gates in the trial, and the blockage moved the cluster, as dense, to
# its west edge. The padding stays at two sites.
set place_padding_cones {u_scalar.m2_base*_reg/D u_scalar.m2_step*_reg/D}
set place_padding_sites 2

set place_partial_blockages {}


# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Liberty's fanout limit of 8 holds on the clock too, so leaf clusters take
# at most eight sinks.
set closing_corners       {slow fast}
set cts_cluster_size      8
set cts_cluster_diameter  60
set cts_buffer_distance   100
set cts_buffers           {sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer       sg13g2_buf_16
set port_trees            {scan_en rst_n}
set port_tree_buffer      sg13g2_buf_4
set repair_setup_margin   0.0
set repair_hold_margin    0.05

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Metal3 is the tile's only horizontal routing layer, so it keeps more of
# its tracks than the floorplan's estimate gives it. With 0.15 on Metal3 the
# incremental global routes after each repair round ran congested, and their
# detours took setup from +0.05 to -0.80 ns (run R14). Of the two vertical
# layers, Metal2 also carries every pin's access and held 1,566 of the 2,475
# markers of R14's detailed route, at 69% of its global-route capacity
# against 36% on Metal4. With 0.6 on Metal2 and none on Metal4, a global
# route of R14's clock-tree database moved 37% of the Metal2 wiring to
# Metal4 (Metal2 75% of its smaller capacity, Metal4 44%), without overflow
# and with 0.3% more wire. These adjustments replace layer_adjustment from
# the clock tree on.
# Run R16's first repair round overflowed Metal3 by one track in one gcell
# among the scalar tables' gates (17 nets on 16 tracks), so from run R16c
# Metal3 keeps all of its tracks.
set route_layer_adjustment {Metal2 0.6 Metal3 0.0 Metal4 0.0}
set route_region_adjustment {}
set route_overflow_limit  0

# Extraction scales for the closing stages and the views: sign-off times the
# slow corner at maximum RC and the fast one at minimum RC, about 11% either
# side of the kit's nominal rules.
set rc_corner_factors     {slow 1.12 fast 0.88}
set route_repair          2
set route_setup_margin    0.05
set antenna_diode         sg13g2_antennanp
set antenna_iterations    5
set antenna_ratio_margin  30
set route_antenna_rounds  3
# In the taller outline the detailed route fell from 35,457 markers to 2,898
# in seven iterations and then by 7% an iteration at 15 minutes each
# (2,475 after the ninth, run R14). The stage ends after iteration 14 and
# leaves its database, with any markers reported, for the ECO and the GDS.
# ROUTE_RESUME=1 takes that database up again.
set route_end_iteration   14

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
# Run R18's first pass ended with 644 markers, still falling by about a
# sixth an iteration. A second pass takes the routed database up again with
# the router's schedule from iteration 15 and ends after this iteration.
set route_continue_iteration 40

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------

# Plain fill only: the decap cells break M1.b beside routed wires.
set fill_cells            {sg13g2_fill_2 sg13g2_fill_1}

# -----------------------------------------------------------------------------
# Slices
# -----------------------------------------------------------------------------

# A band along the north edge for control, five columns below it, each
# column as x0 x1 in um. At most slice_fill of a row's length inside a column
# goes to flip-flops.
#
# The band is 117 rows deep with flip-flops on at most 45% of a row. At 69
# rows and 60% it filled to 85% once the clock tree and hold buffers were in,
# and its routes on Metal2 to Metal4 then detoured by up to 1.8 ns. It grew
# with the outline, in proportion to the columns below it.
set slice_band_y      1247.40
set slice_fill        0.45

# The limit holds in windows of about 40 um of each row. With the whole row
# as its unit, the const hub's 72 flip-flops filled the band's north-east
# corner beside the hub pins, and the port buffers and hold buffers around
# them made it the second square of markers in run R14 (503).
set slice_window      40
set slice_columns {
  x 0.96   166.56
  y 166.56 332.16
  s 332.16 488.16
  z 488.16 653.76
  w 653.76 819.36
}

# Flip-flops by name, first match wins. A column name places the match there,
# column:N takes the column from capture N, lane:N the component from capture
# N (0 is x), and bits:W:N from the bit index in capture N, component k
# holding bits W*k to W*k+W-1 of every 4*W.
set slice_rules {
  {^u_regfile\.gen_register\[\d+\]\.gen_component\[(\d)\]}  lane:1
  {^u_vec\.out_result\[(\d+)\]}                              bits:24:1
  {^u_vec\.\w+\[(\d)\](\[\d+\])?_reg$}                      lane:1
  {^u_vec\.}                                                 s
  {^u_operand\.operand_[abc]\[(\d+)\]}                       bits:24:1
  {^u_operand\.}                                             s
  {^u_scalar\.}                                              s
  {.}                                                        north
}
# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------
# Setup is repaired to a margin, with buffers as well as sizing. Nets that
# the repair changes are timed on their placement until they are routed
# again, which reads them short: in run R22 a pin swap that met a 0.05 ns
# margin left a clock gate's enable at -0.178 ns after the ECO's route
# (-0.075 ns before). With a margin of 0.25 ns and buffering, two buffers
# and three larger cells took it to +0.256 ns, and the route kept no marker.
set eco_setup_margin      0.25
set eco_setup_buffering   1

# Scan links longer than this (um) leave their driver through a buffer of
# their own where the driver's setup slack is below eco_scan_link_slack (ns):
# run R17's final database had 12 such links, 4 on failing drivers.
set eco_scan_link_distance 150
set eco_scan_link_slack    0.3
set eco_scan_link_buffer   sg13g2_buf_4

# Clock pins whose slew at the slow corner exceeds eco_clock_sink_slew (ns)
# get a buffer of their own beside them, as do pins farther than
# eco_clock_sink_distance (um) from their net's driver: run R18's
# sign-off read 156 ps against 150 at typical on u_vec.n_compare_reg and two
# condition registers, which read 0.241 to 0.246 ns at slow; the next pin
# read 0.202 ns.
set eco_clock_sink_distance 450
set eco_clock_sink_slew     0.21
