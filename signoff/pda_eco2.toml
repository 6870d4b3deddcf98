# PDA release 1.4.1 sign-off configuration, the metal-only ECO on release 1.4's final layout
include = "signoff/pda.limits.toml"
design = "eco/pda_eco2.json"
patience = 3
# axi_clk is the divide-by-two of clk, made outside the block in phase with it
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/pda_eco2/synth/pda_top.v"
def = "build/pda_eco2/final/pda_top.def"
gds = "build/pda_eco2/final/pda_top.gds"

# Release 1.4's final layout, which the ECO changes in metal alone: its cells, fill, pins, clock trees and the
# wires from Via4 up stay, so that the base layers and the masks of Via4, Metal5, TopVia1 and TopMetal1 are reused
# Not kept: logic and netlist, which the spares' new connections alter, and the wires of Metal1 to Metal4 and
# Via1 to Via3 of the nets whose connections change.
[frozen]
start = "build/pda_spares/final/pda_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]

[[mode]]
name = "func"
sdc = ["constraints/func_spares.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_spares.sdc"]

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

# Targets of the ECO against release 1.4's layout
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 80

# Timing, clocks and supply within release 1.1's ECO margins of release 1.4's sign-off (setup +1.139 ns, hold
# +0.119 ns, port skew 0.129 ns, clock slew 94.5 ps, IR drop 0.385%)
[[goal]]
figure = "setup_slack_ns"
min = 1.089

[[goal]]
figure = "hold_slack_ns"
min = 0.1

[[goal]]
figure = "port_skew_ns"
max = 0.137

[[goal]]
figure = "clock_slew_ps"
max = 96.5

[[goal]]
figure = "ir_drop_pct"
max = 0.397
