# Poppy's annotation and violation report

# Take the SDF file, the log, the violation report, the scope of the netlist and the list to write
lassign $argv sdf_file log_file report_file scope out_file
set in [open $log_file]
set log [read $in]
close $in

# Count the wires that end at the block's own ports, which the simulator leaves to the testbench
set in [open $sdf_file]
set port_wires 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*\(INTERCONNECT \S+ (\S+) } $line -> load] && [string first . [string map {\\. {}} $load]] < 0} {
    incr port_wires
  }
}
close $in

# Require every SDF row to be matched and applied
if {![regexp -line {^\[sdf\] .*$} $log sdf_line]} {
  puts "TIMED FAIL: the log holds no annotation summary"
  exit 1
}
set faults {}
foreach {label pattern expected} [list \
  cells {cells (\d+)/(\d+) matched} 0 \
  IOPATH {IOPATH (\d+) \((\d+) applied\)} 0 \
  INTERCONNECT {INTERCONNECT/PORT (\d+) \((\d+) applied} $port_wires \
  TIMINGCHECK {TIMINGCHECK (\d+) \((\d+) applied\)} 0] {
  if {![regexp $pattern $sdf_line -> first second]} {
    lappend faults "no $label count"
    continue
  }
  lassign [lsort -integer -decreasing [list $first $second]] total applied
  if {$total - $applied != $expected} {
    lappend faults "$label $applied of $total applied, expected [expr {$total - $expected}]"
  }
}
foreach {label pattern} {
  "not found" {\((\d+) not found}
  "CELLTYPE mismatch" {(\d+) CELLTYPE mismatch}
  unresolved {(\d+) unresolved}
  "skipped constructs" {skipped constructs (\d+)}
  "parse errors" {parse errors (\d+)}
} {
  if {![regexp $pattern $sdf_line -> count]} {
    lappend faults "no count of $label"
  } elseif {$count != 0} {
    lappend faults "$count $label"
  }
}
regexp {cells (\d+)/} $sdf_line -> cells
regexp {IOPATH (\d+)} $sdf_line -> paths
regexp {TIMINGCHECK (\d+)} $sdf_line -> checks
regexp {(\d+) infeasible} $sdf_line -> infeasible
if {[llength $faults]} {
  puts "TIMED FAIL: SDF annotation: [join $faults {, }]"
  exit 1
}
puts "timed: SDF annotated: $cells cells, $paths paths and $checks timing checks, every one applied, and every wire\
  but the $port_wires to output ports; $infeasible instances with negative limits that cannot all be met"

# Convert the violation rows to picoseconds with the netlist's own names
if {![regexp -line {^\[tchk\] timing checks \([^,]*, unit (\d+)(fs|ps|ns)\): (\d+) violation} $log -> unit_count unit count]} {
  puts "TIMED FAIL: the log holds no timing-check summary"
  exit 1
}
set scale [expr {$unit_count * [dict get {fs 0.001 ps 1 ns 1000} $unit]}]
if {[catch {open $report_file} in]} {
  puts "TIMED FAIL: no violation report ($in)"
  exit 1
}
gets $in header
if {$header ne "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by"} {
  puts "TIMED FAIL: the violation report starts with '$header'"
  exit 1
}
set out [open $out_file w]
set rows 0
while {[gets $in line] >= 0} {
  set fields [split $line \t]
  lassign $fields time instance cell check
  if {[llength $fields] != 8 || ![string is integer -strict $time] || [string first "$scope." $instance] != 0} {
    puts "TIMED FAIL: violation row not understood: $line"
    exit 1
  }
  set name [string trim [string trimleft [string range $instance [string length $scope.] end] \\]]
  puts $out [format "%.0f %s %s %s" [expr {$time * $scale}] $check $cell $name]
  incr rows
}
close $in
close $out
if {$rows != $count} {
  puts "TIMED FAIL: the violation report holds $rows rows, the log counts $count"
  exit 1
}
puts "timed: $rows timing-check violations"
