# PDA release 1.5 sign-off configuration, the four-lane derivative with the AXI reset mends in release 1.3's footprint
include = "signoff/pda_lanes4.limits.toml"
design = "pda_lanes4_15.json"
patience = 3
# axi_clk is the divide-by-two of clk, made outside the block in phase with it
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/pda_lanes4_15/synth/pda_top.v"
def = "build/pda_lanes4_15/final/pda_top.def"
gds = "build/pda_lanes4_15/final/pda_top.gds"

# Release 1.3's final layout, whose footprint the derivative keeps, so that a chip takes it in the same place
# Not kept: everything inside the outline, since release 1.5 is a new layout with its own placement, clock tree and
# routes. The supply pins are compared by the project's own LEF check.
[frozen]
start = "build/pda_lanes4/final/pda_top.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/func_lanes4.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_lanes4.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Read data of the memories
[[timing.macro_pin]]
name = ["u_accum.u_bank*.u_macro/A_DOUT*", "u_tracker.u_ref.u_ref*.u_macro/A_DOUT*"]
reason = "the kit's Liberty gives the read data's capacitance limit as 6.4e-14 pF where the datasheet means 64 fF, so no load meets it; each bit drives one capture flop a short wire away"

# More than 10,000 cells: the kit's main rules, as at a release
[decks]
extra_rules = false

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
names = ["s_axi_rresp[0]"]
reason = "a read answers OKAY or SLVERR, never EXOKAY, so bit 0 of the read response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are word-addressed and written whole, as the interface specification states, and no register field lies above bit 25"
