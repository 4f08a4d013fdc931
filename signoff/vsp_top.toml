include = "signoff/vsp_top.limits.toml"
design  = "designs/vsp_top.json"
patience = 4

[files]
synth = "build/vsp_top/1_synth.v"
odb   = "build/vsp_top/final.odb"
gds   = "build/vsp_top/final.gds"

[[macro]]
name = "vsp_tile"
lef  = "build/vsp_tile/vsp_tile.lef"
gds  = "build/vsp_tile/final.gds"
lib  = { slow = "build/vsp_tile/vsp_tile_slow.lib", typical = "build/vsp_tile/vsp_tile_typ.lib", fast = "build/vsp_tile/vsp_tile_fast.lib" }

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
sdc  = ["constraints/vsp_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vsp_top.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/vsp_top.sdc"]

# Test ports. Scan enable and test mode reach every tile register, so the
# budget outside is short.
[[timing.port]]
name      = "scan_en"
input_ns  = [0.0, 1.0]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "test_mode"
input_ns  = [0.0, 1.0]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "scan_in*"
input_ns  = [0.0, 2.5]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 2.5]
driver    = "sg13g2_buf_2"
load_ff   = 10

# Functional ports keep their budgets in the test modes
[[timing.port]]
name      = "vin_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 4.9]
output_ns = [0.0, 4.9]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "vout_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "reg_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver    = "sg13g2_buf_2"
load_ff   = 10
