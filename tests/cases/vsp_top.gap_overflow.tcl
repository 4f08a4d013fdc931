# =============================================================================
# vsp_top.gap_overflow.tcl : narrow row 1 gap and overlapping macros
# =============================================================================

# Tile 1's fetch bus through a 60 um gap takes 59% of its tracks, and the
# fourth constant macro overlaps the third.
set macros {
  {^u_tile0$}                               0.00 0.00 R0
  {^u_tile1$}                             850.08 0.00 R0
  {^u_tile2$}                            1700.16 0.00 MY
  {^u_tile3$}                            2550.24 0.00 MY
  {^u_const_store\.g_bank\[0\]\.u_low\.}   319.52 1950.48 R0
  {^u_const_store\.g_bank\[1\]\.u_low\.}   976.00 1950.48 R0
  {^u_const_store\.g_bank\[0\]\.u_high\.} 1781.28 1950.48 R0
  {^u_const_store\.g_bank\[1\]\.u_high\.} 2370.00 1950.48 R0
  {^u_fetch_a\.u_bank_even\.}                0.00 2162.16 R0
  {^u_fetch_a\.u_bank_odd\.}               786.88 2162.16 R0
  {^u_fetch_b\.u_bank_even\.}             1799.20 2162.16 R0
  {^u_fetch_b\.u_bank_odd\.}              2586.08 2162.16 R0
  {^u_vertex_in\.u_buffer_low\.}             0.00 2351.16 R0
  {^u_vertex_in\.u_buffer_high\.}          656.64 2351.16 R0
  {^u_drain\.u_buffer_low\.}              2117.44 2351.16 R0
  {^u_drain\.u_buffer_high\.}             2774.08 2351.16 R0
}
set route_gaps {
  row1_gap1    1950.48  916.00  976.00 148
}
