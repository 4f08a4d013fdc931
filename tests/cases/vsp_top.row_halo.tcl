# =============================================================================
# vsp_top.row_halo.tcl : rows cut beside the macros only
# =============================================================================

# No halo above and below the macros: the first row over each macro row
# starts 2.18 um above the macros' top edge again.
set row_halo {2.0 0.0}
