# Functional mode of the 100 MHz grade

# Core clock
create_clock -name clk -period 10.0 [get_ports clk]

# AXI clock
# The clock generator divides clk by two, so axi_clk rises with every other clk edge and every path between
# the two is timed in one core period. It is created on its own port, because no path inside the block
# leads from clk to it and a generated clock would not take the source latency below.
create_clock -name axi_clk -period 20.0 [get_ports axi_clk]

# The divider makes axi_clk lag clk by 0 to 0.5 ns at the ports, at every corner. Hold is repaired against the window.
set_clock_latency -source -min 0.0 [get_clocks axi_clk]
set_clock_latency -source -max 0.5 [get_clocks axi_clk]

# Drivers, loads and margins
source [file join [file dirname [info script]] common.sdc]

# Hold scan off
set_case_analysis 0 [get_ports scan_mode]
# The layout may leave scan_en free (SCAN_EN_FREE set), so that its repairs see the shift paths.
# Sign-off always holds it low.
set scan_en_free [info exists ::env(SCAN_EN_FREE)]
if {!$scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Detector stream
set_input_delay {*}$core -max 7.4 [get_ports -filter "direction == input" pix_*]
set_input_delay {*}$core -min 0.0 [get_ports -filter "direction == input" pix_*]
set_output_delay {*}$core -max 7.4 [get_ports pix_ready]
set_output_delay {*}$core -min 0.0 [get_ports pix_ready]

# Tracker stream
set_input_delay {*}$core -max 4.6 [get_ports trk_*]
set_input_delay {*}$core -min 0.0 [get_ports trk_*]

# Stokes stream
set_input_delay {*}$core -max 5.1 [get_ports stokes_ready]
set_input_delay {*}$core -min 0.0 [get_ports stokes_ready]
set_output_delay {*}$core -max 5.1 [get_ports -filter "direction == output" stokes_*]
set_output_delay {*}$core -min 0.0 [get_ports -filter "direction == output" stokes_*]

# Mirror shift
set_output_delay {*}$core -max 4.6 [get_ports mir_*]
set_output_delay {*}$core -min 0.0 [get_ports mir_*]

# AXI4-Lite slave
set_input_delay {*}$axi -max 10.0 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$axi -min 0.0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$axi -max 10.0 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi -min 0.0 [get_ports -filter "direction == output" s_axi_*]

# Scan chains, idle here
# The tester changes scan_en only between shift and capture, at 25 MHz, so the layout gives it the whole core period.
# Timed at half the period, its tree was rebuffered by setup repair into chains hundreds of microns long.
if {$scan_en_free} {
  set_input_delay {*}$core -max 0.0 [get_ports scan_en]
  set_input_delay {*}$core -min 0.0 [get_ports scan_en]
}
set core_scan_in {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
set_input_delay {*}$core -max 5.0 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_input_delay {*}$axi -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$axi -min 0.0 [get_ports {scan_in[7]}]
set core_scan_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
set_output_delay {*}$core -max 5.0 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_output_delay {*}$axi -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$axi -min 0.0 [get_ports {scan_out[7]}]

# Resets
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$axi 0.0 [get_ports axi_rst_n]
# Each reset asserts asynchronously and reaches only its own synchronizer, so it keeps a bound on its wire and no hold check.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}] 5.0
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
