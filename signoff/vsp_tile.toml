include = "signoff/vsp_tile.limits.toml"
design  = "designs/vsp_tile.json"
patience = 2

[files]
synth = "build/vsp_tile/1_synth.v"
odb   = "build/vsp_tile/final.odb"
gds   = "build/vsp_tile/final.gds"

# The bench runs the tile where it stands in the top, with the top's memories
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Scan flip-flops are swapped in and stitched into chains by the flow's scan
# stage, after synthesis; the functional mode holds scan_en at 0.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched and their flip-flops swapped after synthesis, in the flow's scan stage"

[[mode]]
name = "func"
sdc  = ["constraints/vsp_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vsp_tile.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/vsp_tile.sdc"]

# Port budgets of the tile, derived from the top's stage timing
[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 2.5]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "scan_en"
input_ns  = [0.0, 2.5]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "*"
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "sg13g2_buf_2"
load_ff   = 10
