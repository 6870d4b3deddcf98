# Delays of a final layout

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $env(SDF_THREADS)
set corner $env(SDF_CORNER)
set final_dir $env(SDF_FINAL)

# Load this corner's libraries alone
define_corners $corner
foreach lib [set ${corner}_libs] {
  if {[string match *RM_IHPSG13_* [file tail $lib]]} {
    set lib [memory_view $lib]
  }
  read_liberty -corner $corner $lib
}

# Read the routed layout with its constraints and this corner's parasitics
read_physical_libraries
read_def $final_dir/$top_module.def
set clock_tree_built 1
read_constraints
read_spef $final_dir/$top_module.$corner.spef

# Write cell and wire delays with the names of the netlist
# The reset arcs, which the timer leaves out, are computed too, because a reset's arrival is what the simulation races.
set sdf_file $env(SDF_FILE)
write_sdf -corner $corner -divider . -digits 4 -compute_unused_arcs $sdf_file.full

# Leave out the checks on the scan pins
# scan_en is held low, so a flop's scan input takes no part, and it changes at any time where it comes from a flop
# that the AXI reset clears.
set in [open $sdf_file.full]
set out [open $sdf_file w]
set dropped 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*\((SETUP|HOLD|SETUPHOLD) \((posedge|negedge) SC[DE]\)} $line]} {
    incr dropped
    continue
  }
  puts $out $line
}
close $in
close $out
file delete $sdf_file.full
puts "sdf: wrote $sdf_file without $dropped checks on scan pins"
