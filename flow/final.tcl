# Final layout and hand-off files

source [file join [file dirname [info script]] setup.tcl]
set clock_tree_built 1
load_stage fill
set final_dir $build_dir/final
file mkdir $final_dir $build_dir/reports

# Check the placement and the router's rules
check_placement -verbose
drt::check_drc -output_file $build_dir/reports/final_drc.rpt
set in [open $build_dir/reports/final_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $in]]
close $in
set antennas [check_antennas -report_file $build_dir/reports/final_antenna.rpt]
puts "final: $drc_count routing rule violations, $antennas antenna violations"
if {$drc_count > 0 || $antennas > 0} {
  error "final: the routed layout breaks the rules"
}

# Write the layout and the netlist before extraction, which drops the router's patches
write_def $final_dir/$top_module.def
write_verilog -remove_cells $fill_cells $final_dir/$top_module.v
save_stage final

# Extract the wires and write the parasitics of each corner
read_corner_parasitics $final_dir/$top_module

# Read the functional constraints again in their sign-off form, with scan_en held low
unset -nocomplain env(SCAN_EN_FREE)
read_constraints

# Report the final timing, limits and areas
report_corner_timing "final"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_tree_figures
report_design_area

# Report the cell area and the utilization of the plan, fillers left out
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] ni $fill_cells} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "final: cell area %.0f um2, utilization %.1f%% of the core less the macros" \
  $cell_area [expr {100 * $cell_area / ($core_area - $macro_area)}]]
