# =============================================================================
# vsp_tile.cells_in_blockage.odb.tcl : a blockage over placed flip-flops
# =============================================================================

# Read with the tile's placed database: a full blockage across column s,
# below the control band, over flip-flops that the slice placement fixed on
# legal sites before global placement.
set place_blockages {332.16 600.00 488.16 700.00}
