# PDA sign-off configuration
include = "signoff/pda.limits.toml"
design = "design.json"
patience = 3

[limits]
# Hold synthesis to 1.5 times the planned 31,000 cells
size_ratio = 0.75

[files]
synth = "build/pda/synth/pda_top.v"
def = "build/pda/final/pda_top.def"
gds = "build/pda/final/pda_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
