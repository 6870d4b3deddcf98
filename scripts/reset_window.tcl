# Window of an AXI reset fall before a write's response edge

# Take the corner and the layout from the environment
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set corner $env(WINDOW_CORNER)
set final_dir $env(WINDOW_DIR)

# Follow the reset through the clear pins of the synchronizer and the handshake flops
set sta_preset_clear_arcs_enabled 1

# Load one corner's libraries and the routed layout with its parasitics
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $final_dir/$top_module.def
read_spef $final_dir/$top_module.$corner.spef
set clock_tree_built 1
unset -nocomplain env(SCAN_EN_FREE)
read_sdc $env(WINDOW_SDC)
set_propagated_clock [all_clocks]

# Time the reset's fall as data launched at the axi_clk edge before the response edge
# The constraints bound the reset to its flops' clear pins alone; here it runs on through their outputs to the
# decision flops, whose setup and hold against the response edge give the window.
unset_path_exceptions -from [get_ports {rst_n axi_rst_n}]
set period [get_property [get_clocks axi_clk] period]

# Report each decision flop: a fall more than the first figure before the edge cuts the write, and one less than
# the second figure before it leaves the write decided
foreach name {cfg_commit cmd_valid} {
  set pins [get_pins -quiet "u_axi.${name}*/D"]
  if {[llength $pins] != 1} {
    error "window: u_axi.$name names [llength $pins] data pins"
  }
  set setup [find_timing_paths -from [get_ports axi_rst_n] -to $pins -path_delay max -group_path_count 1]
  set hold [find_timing_paths -from [get_ports axi_rst_n] -to $pins -path_delay min -group_path_count 1]
  if {![llength $setup] || ![llength $hold]} {
    error "window: no timed path from axi_rst_n to u_axi.$name"
  }
  set cut [expr {$period - [get_property $setup slack]}]
  set decided [get_property $hold slack]
  puts [format "window: %s corner, %s: a fall more than %.3f ns before the edge cuts the write, one less than %.3f ns before it is decided" \
    $corner $name $cut $decided]
}
