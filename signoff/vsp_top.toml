include = "signoff/vsp_top.limits.toml"
design  = "designs/vsp_top.json"
patience = 4

[files]
synth = "build/vsp_top/1_synth.v"
odb   = "build/vsp_top/final.odb"
gds   = "build/vsp_top/final.gds"

# The die is 8.15 mm2: with the kit's extra rules its DRC had not ended
# after more than 30 minutes on four jobs (run R21). They are left out, as
# a release run leaves them out above 10,000 cells.
[decks]
extra_rules = false

[[macro]]
name = "vsp_tile"
lef  = "build/vsp_tile/vsp_tile.lef"
gds  = "build/vsp_tile/final.gds"
lib  = { slow = "build/vsp_tile/vsp_tile_slow.lib", typical = "build/vsp_tile/vsp_tile_typ.lib", fast = "build/vsp_tile/vsp_tile_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Outputs that are constant by design. The 24-bit float of the datapath
# widens to FP32 with seven zero bits below its 16-bit mantissa (specification,
# section 3.1), so bits 0 to 6 of each output component are zero. The
# register map has no field above bit 15 but the status word's register count
# (bits 20 to 16), which holds 8, so bits 16 to 18 and 20 to 31 read zero.
[[allow]]
what   = "constant_output"
names  = ["vout_data[0]", "vout_data[1]", "vout_data[2]", "vout_data[3]", "vout_data[4]", "vout_data[5]", "vout_data[6]", "vout_data[32]", "vout_data[33]", "vout_data[34]", "vout_data[35]", "vout_data[36]", "vout_data[37]", "vout_data[38]", "vout_data[64]", "vout_data[65]", "vout_data[66]", "vout_data[67]", "vout_data[68]", "vout_data[69]", "vout_data[70]", "vout_data[96]", "vout_data[97]", "vout_data[98]", "vout_data[99]", "vout_data[100]", "vout_data[101]", "vout_data[102]"]
reason = "FP24 results widen to FP32 with seven zero mantissa bits below the FP24 mantissa"

[[allow]]
what   = "constant_output"
names  = ["reg_rdata[16]", "reg_rdata[17]", "reg_rdata[18]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "no register field lies above bit 15 but the status word's register count, 8 in bits 20 to 16"

# Scan flip-flops are swapped in and stitched into chains by the flow's scan
# stage, after synthesis; the functional mode holds scan_en at 0.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched and their flip-flops swapped after synthesis, in the flow's scan stage"

# Clock-domain crossings and asynchronous inputs (Bayou-VSP specification,
# sections 6.2 and 6.3). Func holds test_mode at 0; capture bypasses the
# reset synchronizers, and shift only shifts the chains.
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_core.core_ack_reg", "u_reg_front.request_reg"]
reason = "request and acknowledge levels of the register port's handshake, each through a vsp_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "prst_n"]
modes  = ["func"]
reason = "each reset asserts asynchronously and is released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.u_sync.sync_out_reg", "u_front_reset.u_sync.sync_out_reg"]
reason = "each side's reset state reaches the other side through a vsp_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_front.access_addr[*]_reg", "u_reg_front.access_wdata[*]_reg", "u_reg_front.access_write_reg"]
reason = "address, data and direction are held from before the request rises until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_core.core_rdata[*]_reg"]
to     = ["u_reg_front.reg_rdata[*]_reg"]
reason = "read data is held while the acknowledge crosses back"

[[crossing]]
scheme = "other"
from   = ["rst_n", "prst_n"]
modes  = ["capture"]
reason = "test mode drives every reset straight from its pin, which the tester holds steady through capture"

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
