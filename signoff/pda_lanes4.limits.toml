# PDA sign-off limits of the four-lane derivative, from the specification's targets
kind = "block"
kit = "ihp-sg13g2"

# Planned size: about 31,000 cells with two lanes, and about 5,000 more for the two more lanes
cells = 36000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, 87.5 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 11.43
uncertainty_ns = [0.05, 0.34]

# AXI clock, the synchronous divide-by-two
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 22.86
uncertainty_ns = [0.05, 0.34]

# Scan shift, 25 MHz on both clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.34]

# Clock ports
[[timing.port]]
name = ["clk", "axi_clk"]
driver = "sg13g2_buf_8"

# Detector interface, 65% of the period
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 7.4]
output_ns = [0.0, 7.4]

# Tracker camera stream
[[timing.port]]
name = ["trk_*"]
modes = ["func"]
input_ns = [0.0, 4.6]

# Stokes stream
[[timing.port]]
name = ["stokes_*"]
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]

# Mirror shift
[[timing.port]]
name = ["mir_*"]
modes = ["func"]
output_ns = [0.0, 4.6]

# AXI4-Lite, 50% of the AXI period
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Scan ports outside shift, where the SDC times them
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
optional = true

# Every timed port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# Demodulation of one map at four lanes, one Stokes word a cycle: 16,384 cycles and the bench's end pause
[[goal]]
figure = "bench_demod_cycles"
max = 16400

# Tracker latency from the patch's last pixel to the shift
[[goal]]
figure = "bench_tracker_latency"
max = 12

# Outline: about 787,000 um2 of cells at 53% beside the macros at 1.6:1, with release 1.0's margins
[[goal]]
figure = "die_area_um2"
max = 3680000
