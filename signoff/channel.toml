# Maupiti-SC channel partition: implementation
include = "signoff/channel.limits.toml"
design = "designs/channel.json"

[files]
synth = "build/channel/synth.v"
def = "build/channel/detail.def"

[[mode]]
name = "func"
sdc = ["constraints/channel/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/channel/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for a scan flop and stitches eight chains after global placement"
