# =============================================================================
# vsp_tile.route_layers.tcl : tile signals routed up to Metal5
# =============================================================================

set signal_layers     Metal2-Metal5
set layer_adjustment  {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
