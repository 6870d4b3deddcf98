# Scan shift mode

# Shift clocks
# The tester drives both clock ports at 25 MHz in phase. The chains of each clock stay apart.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name axi_clk -period 40.0 [get_ports axi_clk]

# Keep the lag window of the clock generator, so that hold between the domains is repaired against it here too.
set_clock_latency -source -min 0.0 [get_clocks axi_clk]
set_clock_latency -source -max 0.5 [get_clocks axi_clk]

# Drivers, loads and margins
source [file join [file dirname [info script]] common.sdc]

# Hold scan shift on
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Core inputs and outputs
set core_inputs [get_ports {pix_valid pix_sof pix_state[*] pix_data[*] trk_* stokes_ready}]
set_input_delay {*}$core -max 20.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set core_outputs [get_ports {pix_ready stokes_valid stokes_last stokes_data[*] mir_*}]
set_output_delay {*}$core -max 20.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# AXI4-Lite slave
set_input_delay {*}$axi -max 20.0 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$axi -min 0.0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$axi -max 20.0 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi -min 0.0 [get_ports -filter "direction == output" s_axi_*]

# Scan chains
set core_scan_in {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
set_input_delay {*}$core -max 20.0 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_input_delay {*}$axi -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$axi -min 0.0 [get_ports {scan_in[7]}]
set core_scan_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
set_output_delay {*}$core -max 20.0 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_output_delay {*}$axi -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$axi -min 0.0 [get_ports {scan_out[7]}]

# Resets
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$axi 0.0 [get_ports axi_rst_n]
# With scan_mode high each reset port drives its domain's flops directly. It is held inactive while the chains shift
# and releases with no relation to a clock edge, so it keeps a bound on its tree and no hold check.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}] 20.0
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
