# Verdict of the writes cut by the AXI reset

set corner $env(CUT_CORNER)
set status $env(CUT_STATUS)

# Read the testbench's steps, each with the time at which axi_rst_n fell
set in [open $env(CUT_LOG)]
set steps {}
set done ""
set other_faults {}
while {[gets $in line] >= 0} {
  if {[regexp {^cut: [a-z]+ k -?\d+ fall E[-+][0-9.]+ ns at ([0-9.]+) ns .* (ok|FAIL)$} $line -> fall verdict]} {
    lappend steps [list [expr {round($fall * 1000)}] $verdict $line]
  } elseif {[regexp {^cut: done, (\d+) cuts, (\d+) faults$} $line -> cuts faults]} {
    set done $cuts
  } elseif {[string match "cut: FAIL *" $line]} {
    lappend other_faults $line
  }
}
close $in
if {$status != 0 || $done eq "" || $done != [llength $steps]} {
  puts "TIMED FAIL: $corner corner, the simulation ended with status $status after [llength $steps] steps"
  exit 1
}

# Sort the violations by where they lie
set in [open $env(CUT_FLOPS)]
set domain [dict create]
foreach name [split [string trim [read $in]] \n] {
  dict set domain $name 1
}
close $in
set counts [dict create domain 0 decision 0 elsewhere 0]
set misplaced [dict create]
set before_sweep {}
set in [open $env(CUT_VIOLATIONS)]
while {[gets $in line] >= 0} {
  lassign $line time check cell name
  if {[dict exists $domain $name]} {
    dict incr counts domain
    continue
  }
  if {[regexp {^u_axi\.(cfg_commit|cmd_valid)([$\[]|$)} $name]} {
    dict incr counts decision
    continue
  }
  dict incr counts elsewhere

  # Charge the violation to the last step whose reset fell before it
  set low -1
  set high [llength $steps]
  while {$high - $low > 1} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $steps $middle 0] <= $time} {
      set low $middle
    } else {
      set high $middle
    }
  }
  set index $low
  if {$index < 0} {
    lappend before_sweep "$check $name"
  } else {
    dict lappend misplaced $index "$check $name"
  }
}
close $in
puts [format "cut: %s corner, %d violations at flops of the AXI reset, %d at the decision flops, %d elsewhere" $corner \
  [dict get $counts domain] [dict get $counts decision] [dict get $counts elsewhere]]

# Show each step that failed, with the violations charged to it
foreach line $other_faults {
  puts $line
}
if {[llength $before_sweep]} {
  puts "cut: FAIL before the first cut: [join [lsort -unique $before_sweep] {, }]"
}
set register_faults 0
set command_faults 0
for {set index 0} {$index < [llength $steps]} {incr index} {
  lassign [lindex $steps $index] time verdict line
  if {$verdict eq "FAIL"} {
    if {[string match "cut: cmd *" $line]} {
      incr command_faults
    } else {
      incr register_faults
    }
  }
  if {$verdict ne "FAIL" && ![dict exists $misplaced $index]} {
    continue
  }
  if {[dict exists $misplaced $index]} {
    set names [lsort -unique [dict get $misplaced $index]]
    set shown [join [lrange $names 0 3] {, }]
    if {[llength $names] > 4} {
      append shown ", [expr {[llength $names] - 4}] more"
    }
    append line ", violations elsewhere: $shown"
  }
  puts $line
}

# Give the verdict
set failed_steps [dict size $misplaced]
if {$register_faults + $command_faults + [dict get $counts elsewhere] + [llength $other_faults] == 0} {
  puts [format "TIMED PASS: %s corner, %d cuts, every register old or written and every command whole or none as the bounds allow, %d violations all at flops of the AXI reset or the decision flops" \
    $corner $done [expr {[dict get $counts domain] + [dict get $counts decision]}]]
} else {
  puts [format "TIMED FAIL: %s corner, %d cuts, %d register reads against the rule, %d commands against the rule, %d violations elsewhere in %d steps, %d other faults" \
    $corner $done $register_faults $command_faults [dict get $counts elsewhere] $failed_steps [llength $other_faults]]
  exit 1
}
