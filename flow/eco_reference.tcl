# Reference netlist of an ECO

source [file join [file dirname [info script]] setup.tcl]
set reference_netlist $env(ECO_REFERENCE)
set reference_file $build_dir/reference.tcl
file mkdir $build_dir

# Link the new synthesis on its own
read_physical_libraries
read_timing_libraries
read_verilog $reference_netlist
link_design $top_module

# Write each cell with its master and pins, and each port, as Tcl lists
set out [open $reference_file w]
puts $out "# Netlist of $reference_netlist, written by flow/eco_reference.tcl"
puts $out "set reference_cells \{"
set cell_count 0
foreach inst [[block] getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]
  }
  puts $out [list [list [$inst getName] [[$inst getMaster] getName] $pins]]
  incr cell_count
}
puts $out "\}"
puts $out "set reference_ports \{"
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  puts $out [list [list [$bterm getName] [$bterm getIoType] [$net getName]]]
}
puts $out "\}"
close $out
puts "eco: wrote $cell_count cells of $reference_netlist to $reference_file"
