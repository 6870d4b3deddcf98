# PDA sign-off configuration
include = "signoff/pda.limits.toml"
design = "design.json"
patience = 3
# axi_clk is the divide-by-two of clk, made outside the block in phase with it
related_clocks = [["clk", "axi_clk"]]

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

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through the reset synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "with scan_mode high the reset synchronizers pass the reset ports straight to the flip-flops, as scan test needs"

[[allow]]
what = "constant_output"
names = ["s_axi_rresp", "s_axi_bresp[0]"]
reason = "reads always answer OKAY and a refused write answers SLVERR (2), so these response bits never change"
