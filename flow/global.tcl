# Global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage slices

# Place with timing weights against the clock tree still to come
set_routing_layers -signal $signal_layers -clock $signal_layers
global_placement -timing_driven -virtual_cts -density $global_density -random_seed $place_seed
run_hook after_global_placement

keep_in_west_strip

report_placed_timing "after global placement"
save_stage global
