include = "signoff/vsp_top.limits.toml"
design  = "designs/vsp_top.json"
patience = 4

[files]
synth = "build/vsp_top/1_synth.v"
odb   = "build/vsp_top/final.odb"
gds   = "build/vsp_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc  = ["constraints/vsp_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vsp_top.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/vsp_top.sdc"]
