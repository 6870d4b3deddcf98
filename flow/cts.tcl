# Clock tree

source [file join [file dirname [info script]] setup.tcl]
load_stage detail
run_hook before_clock_tree

# Give each bank and its capture row a branch of their own
# The read path leaves about 1.2 ns for wire and setup, so the macro's clock pin and its 48 capture flops
# hang under one buffer, and the skew between them is that of a single local branch.
foreach bank [macros_of $bank_macro] {
  regexp {u_bank([0-9]+)} [$bank getName] -> index
  set captures [get_pins u_accum.u_cap$index.*/CLK]
  if {[llength $captures] == 0} {
    error "cts: bank $index has no capture flops"
  }
  set box [$bank getBBox]
  set pin_y [expr {[$bank getOrient] eq "R0" ? [$box yMin] : [$box yMax]}]
  set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns $pin_y]]
  set branch [insert_buffer -buffer_cell $bank_branch_buffer -load_pins [concat [get_pins [$bank getName]/A_CLK] $captures] \
    -buffer_name bank${index}_clock -net_name bank${index}_clock -location $location]
  set_dont_touch $branch
  puts "cts: bank $index clock pin and [llength $captures] capture flops on one branch"
}
detailed_placement

# Build both trees
clock_tree_synthesis -sink_clustering_size $clock_fanout {*}[tool_options clock_tree_synthesis]
estimate_parasitics -placement
report_clock_tree_figures

# Delay the AXI tree at its root until it ends with the core tree
# The clock generator's lag is given at the ports, so both trees must add the same latency inside the block.
# The lag window is left out while they are compared.
set clock_tree_built 1
set_clock_latency -source 0 [get_clocks axi_clk]
set delays {}
set port [[block] findBTerm axi_clk]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_location [list [microns [$port_box xMin]] [microns [expr {[$port_box yMin] - [dbu 10]}]]]

# Split the port's loads in two where the tree builder left more on it than Liberty allows a driver
# The chain below inserts each buffer ahead of all of the port's loads, so its last buffer would drive them all.
set port_loads [lmap iterm [[$port getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $port_loads] > $clock_fanout} {
  set half [expr {([llength $port_loads] + 1) / 2}]
  foreach part [list [lrange $port_loads 0 [expr {$half - 1}]] [lrange $port_loads $half end]] {
    set x 0
    set y 0
    foreach iterm $part {
      lassign [$iterm getAvgXY] - load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    set pins [lmap iterm $part {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    lappend delays [insert_buffer -buffer_cell $clock_balance_buffer -load_pins $pins -buffer_name axi_clock_split \
      -net_name axi_clock_split -location [list [microns [expr {$x / [llength $part]}]] [microns [expr {$y / [llength $part]}]]]]
  }
  puts "cts: [llength $port_loads] loads on the axi_clk port split between two buffers"
}

# Add buffers at the port until the trees end together
while {1} {
  estimate_parasitics -placement
  set lag [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
  if {$lag < $clock_balance_lag + $clock_balance_step / 2 || [llength $delays] >= $clock_balance_limit} {
    break
  }
  lappend delays [insert_buffer -buffer_cell $clock_balance_buffer -net [[$port getNet] getName] \
    -buffer_name axi_clock_delay -net_name axi_clock_delay -location $port_location]
}
set_dont_touch $delays
puts [format "cts: %d buffers at the root of axi_clk, which now ends %.3f ns before clk at the slow corner and %.3f at the fast" \
  [llength $delays] $lag [expr {[mean_clock_arrival clk fast] - [mean_clock_arrival axi_clk fast]}]]
detailed_placement

# Clock the capture rows after their banks, where the settings name delay cells for it
if {[llength $capture_delay_cells]} {
  source [file join $flow_dir offset.tcl]
}

# Read the constraints again, so that the port budgets count from the built tree
read_constraints
estimate_parasitics -placement
report_corner_timing "after the tree"

# Repair limits, setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
return_to_west_strip
check_placement -verbose

estimate_parasitics -placement
report_corner_timing "after clock tree repair"
report_clock_tree_figures
report_design_area
save_stage cts 1
