# Maupiti-SC top level: implementation
include = "signoff/combiner.limits.toml"
design = "design.json"

[files]
synth = "build/combiner/synth.v"

[[mode]]
name = "func"
sdc = ["constraints/combiner/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/combiner/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "channel"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for a scan flop and stitches the chains through the partitions"
