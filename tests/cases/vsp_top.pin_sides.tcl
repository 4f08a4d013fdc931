# =============================================================================
# vsp_top.pin_sides.tcl : vertex input and output on swapped edges
# =============================================================================

# The ranges still fit their edges and clear the macros, so only the sides
# give the swap away.
set pin_groups {
  input    right 2073.60 2156.60 {vin_*}
  output   left  2073.60 2156.60 {vout_*}
  register top   1576 1675 {reg_* pclk prst_n}
  test     top   1695 1795 {rst_n scan_* test_mode}
}
