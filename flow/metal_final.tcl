# Metal-only ECO: splice and final layout

source [file join [file dirname [info script]] setup.tcl]
set clock_tree_built 1
set final_dir $build_dir/final
file mkdir $final_dir $build_dir/reports

# Split a DEF into its lines and find a section's first and last line
proc read_lines {path} {
  set in [open $path]
  set lines [split [read $in] "\n"]
  close $in
  return $lines
}

proc section_bounds {lines name} {
  set first [lsearch -regexp $lines "^$name \[0-9\]+ ;"]
  set last [lsearch -exact $lines "END $name"]
  if {$first < 0 || $last < 0} {
    error "metal_final: no $name section"
  }
  return [list $first $last]
}

# Take each net's entry of a NETS section, keyed by name
proc net_entries {lines} {
  lassign [section_bounds $lines NETS] first last
  set entries [dict create]
  set name ""
  for {set index [expr {$first + 1}]} {$index < $last} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^    - (\S+)} $line -> start]} {
      set name $start
      dict set entries $name [list $line]
    } elseif {$name ne ""} {
      dict lappend entries $name $line
    }
  }
  return $entries
}

# Splice the routed nets into the connected layout
set connected [read_lines $build_dir/metal_eco.def]
set routed [read_lines $build_dir/metal_route.def]
set in [open $build_dir/metal_eco_nets.txt]
set to_route [split [string trim [read $in]] "\n"]
close $in
set expected [llength $to_route]
set routed_entries [dict create]
dict for {name entry} [net_entries $routed] {
  if {[string map {\\ {}} $name] in $to_route} {
    if {![regexp { \+ ROUTED } [join $entry]]} {
      error "metal_final: $name has no wiring in the routing session"
    }
    dict set routed_entries $name $entry
  }
}
if {[dict size $routed_entries] != $expected} {
  error "metal_final: the routing session gives [dict size $routed_entries] of the ECO's $expected nets"
}

lassign [section_bounds $connected NETS] first last
set spliced [lrange $connected 0 $first]
set replaced 0
set skip 0
for {set index [expr {$first + 1}]} {$index < $last} {incr index} {
  set line [lindex $connected $index]
  if {[regexp {^    - (\S+)} $line -> name]} {
    set skip [dict exists $routed_entries $name]
    if {$skip} {
      lappend spliced {*}[dict get $routed_entries $name]
      incr replaced
      continue
    }
  }
  if {!$skip} {
    lappend spliced $line
  }
}
lappend spliced {*}[lrange $connected $last end]
if {$replaced != $expected} {
  error "metal_final: $replaced of the $expected routed nets found in the connected layout"
}

# Add the vias that the router made and the connected layout lacks
lassign [section_bounds $spliced VIAS] via_first via_last
set known {}
foreach line [lrange $spliced $via_first $via_last] {
  if {[regexp {^    - (\S+)} $line -> name]} {
    lappend known $name
  }
}
lassign [section_bounds $routed VIAS] routed_first routed_last
set added {}
foreach line [lrange $routed [expr {$routed_first + 1}] [expr {$routed_last - 1}]] {
  if {[regexp {^    - (\S+)} $line -> name] && $name ni $known} {
    lappend added $line
  }
}
if {[llength $added]} {
  set count [expr {[llength $known] + [llength $added]}]
  set spliced [lreplace $spliced $via_last $via_last {*}$added "END VIAS"]
  set spliced [lreplace $spliced $via_first $via_first "VIAS $count ;"]
}
set out [open $build_dir/metal_spliced.def w]
puts -nonewline $out [join $spliced "\n"]
close $out
puts "metal_final: $replaced routed nets and [llength $added] new vias spliced into the connected layout"

# Read the spliced layout back and check it
read_timing_libraries
read_physical_libraries
read_def $build_dir/metal_spliced.def
read_constraints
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

# Write the layout and the netlist before extraction
write_def $final_dir/$top_module.def
write_verilog -remove_cells $fill_cells $final_dir/$top_module.v
save_stage final

# Extract the wires and write the parasitics of each corner
read_corner_parasitics $final_dir/$top_module

# Time the layout with the constraints in their sign-off form, with scan_en held low
unset -nocomplain env(SCAN_EN_FREE)
read_constraints
report_corner_timing "final"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_tree_figures
