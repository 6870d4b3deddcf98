# Mean clock arrival of one mode and corner

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $env(VIEW_THREADS)
set mode $env(VIEW_MODE)
set corner $env(VIEW_CORNER)
set final_dir $build_dir/final
set view_dir $build_dir/views/$top_module
file mkdir $view_dir

# Load this corner's libraries alone
define_corners $corner
foreach lib [set ${corner}_libs] {
  if {[string match *RM_IHPSG13_* [file tail $lib]]} {
    set lib [memory_view $lib]
  }
  read_liberty -corner $corner $lib
}
read_physical_libraries
read_def $final_dir/$top_module.def

# Read the mode's constraints in their sign-off form
set clock_tree_built 1
set sdc_file $env(VIEW_SDC)
read_constraints
read_spef $final_dir/$top_module.$corner.spef
if {$sdc_unmatched > 0} {
  error "views: $sdc_unmatched constraints of $sdc_file match nothing"
}

# Measure each tree from its port
# The written constraints keep the lag window of axi_clk as its source latency, so the tree alone is counted here.
set_clock_latency -source 0 [all_clocks]
set out [open $view_dir/arrival.$mode.$corner.tcl w]
foreach clock {clk axi_clk} {
  set mean [mean_clock_arrival $clock]
  if {$mean <= 0} {
    error "views: $clock reaches no register through a built tree"
  }
  puts $out [list set mean_arrival($clock,$corner) [format %.4f $mean]]
  puts [format "views: %s mode, %s corner: %s mean arrival %.4f ns" $mode $corner $clock $mean]
}
close $out
