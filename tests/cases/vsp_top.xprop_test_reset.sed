# =============================================================================
# vsp_top.xprop_test_reset.sed : core reset held low in test mode
# =============================================================================

# The bypass's output is cut and the core reset is the synchronizer's alone,
# held low while test_mode is high, so only the test-mode phase shows it.
s/\.\([XY]\)(core_rst_n)/.\1(core_rst_n_cut)/
/^endmodule/i\
  assign core_rst_n = \\u_core_reset.released  & ~test_mode;
