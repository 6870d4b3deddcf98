# Hand-off views

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $env(VIEW_THREADS)
set view $env(VIEW)
set final_dir $build_dir/final
set view_dir $build_dir/views/$top_module
file mkdir $view_dir

# Write the abstract from the routed layout alone
if {$view eq "lef"} {
  read_physical_libraries
  read_def $final_dir/$top_module.def
  write_abstract_lef -bloat_occupied_layers $final_dir/$top_module.lef
  puts "views: wrote $final_dir/$top_module.lef"
  exit
}

# Copy the constraints without their port drivers
# A timing model would count the clock port's driver into every arc and so hide hold at the chip.
# Every file of the folder is copied, since one mode's file may source another's.
foreach path [glob -directory [file dirname $sdc_file] *.sdc] {
  set name [file tail $path]
  set in [open $path]
  set text [regsub -all -line {^set_driving_cell .*$} [read $in] ""]
  close $in
  set out [open $view_dir/$name w]
  puts -nonewline $out $text
  close $out
}

# Load this corner's libraries alone
# With both corners loaded the fast model would take the slow clock-to-output times.
define_corners $view
foreach lib [set ${view}_libs] {
  if {[string match *RM_IHPSG13_* [file tail $lib]]} {
    set lib [memory_view $lib]
  }
  read_liberty -corner $view $lib
}
read_physical_libraries
read_def $final_dir/$top_module.def
set clock_tree_built 1
set sdc_file $view_dir/[file tail $sdc_file]
read_constraints
read_spef $final_dir/$top_module.$view.spef

# Write the timing model of the corner
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${top_module}_$view -cell_name $top_module $final_dir/${top_module}_$view.lib
puts "views: wrote $final_dir/${top_module}_$view.lib"
