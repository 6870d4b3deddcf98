# Standalone constraints of one mode

lassign $argv mode source_file view_dir out_file top_module
set arrival_commands {at_mean_arrival mean_clock_arrival}
# Object queries come back marked, so that they are written as they were given
set query_mark "\x01"

# Read the mean clock arrivals of the routed layout
foreach corner {slow fast} {
  source $view_dir/arrival.$mode.$corner.tcl
}

# Quote one argument as written, keeping object queries in brackets
proc word {text} {
  if {[string index $text 0] eq $::query_mark} {
    return [string range $text 1 end]
  }
  return [list $text]
}

proc command_line {words} {
  return [join [lmap item $words {word $item}]]
}

# Turn a delay against a register's clock pin into one against the clock port
# -max takes the slow corner's arrival and -min the fast one's, where the specification places setup and hold.
proc port_delay {command args} {
  global mean_arrival
  set options {}
  set clock ""
  set referenced 0
  set sides {}
  set positional {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set item [lindex $args $index]
    switch -- $item {
      -clock {
        set clock [lindex $args [incr index]]
        lappend options -clock $clock
      }
      -reference_pin {
        incr index
        set referenced 1
      }
      -max - -min {
        lappend sides $item
      }
      default {
        if {[string index $item 0] eq "-" && ![string is double -strict $item]} {
          lappend options $item
        } else {
          lappend positional $item
        }
      }
    }
  }
  lassign $positional delay objects
  if {[llength $positional] != 2 || ![string is double -strict $delay]} {
    error "views: can't read '$command $args'"
  }
  if {!$referenced} {
    record [command_line [list $command {*}$options {*}$sides $delay $objects]]
    return
  }
  if {![llength $sides]} {
    set sides {-max -min}
  }
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set window 0.0
  if {$command eq "set_output_delay" && [info exists ::lag_window($clock,-max)]} {
    set window [expr {$::lag_window($clock,-max) - $::lag_window($clock,-min)}]
  }
  foreach side $sides {
    set corner [expr {$side eq "-max" ? "slow" : "fast"}]
    set lag [expr {$side eq "-max" ? -$window : $window}]
    set value [format %.3f [expr {$delay + $sign * $mean_arrival($clock,$corner) + $lag}]]
    record [command_line [list $command {*}$options $side $value $objects]]
  }
}

# Emit a line after the comments that stand above its statement
proc record {line} {
  global pending lines
  lappend lines {*}$pending $line
  set pending {}
}

proc query {command args} {
  return "$::query_mark\[[command_line [list $command {*}$args]]\]"
}

proc constraint {command args} {
  record [command_line [list $command {*}$args]]
}

# Keep the lag window of a clock, which its port delays must not count
proc clock_latency {args} {
  set value [lindex $args end-1]
  set clocks [lindex $args end]
  if {"-source" in $args && [regexp {^.\[get_clocks \{?([^\]\}]+)\}?\]$} $clocks -> names]} {
    foreach clock $names {
      foreach side {-min -max} {
        if {$side in $args || ("-min" ni $args && "-max" ni $args)} {
          set ::lag_window($clock,$side) $value
        }
      }
    }
  }
  record [command_line [list set_clock_latency {*}$args]]
}

# Inline a file of constraints, or state the budget rule in place of the sign-off arrival procedures
proc include {interpreter path} {
  global pending arrival_commands mode_file
  set path [file normalize $path]
  set in [open $path]
  set text [read $in]
  close $in
  if {[regexp {proc at_mean_arrival } $text]} {
    set notes [list "# Each port delay is the budget plus (inputs) or minus (outputs) the clock's mean arrival\
      at the registers, taken at the slow corner for -max and the fast corner for -min, where setup and hold bind."]
    lappend notes [format "# Mean arrival from the clock ports: clk %.3f ns slow and %.3f ns fast, axi_clk %.3f and %.3f ns." \
      $::mean_arrival(clk,slow) $::mean_arrival(clk,fast) $::mean_arrival(axi_clk,slow) $::mean_arrival(axi_clk,fast)]
    foreach name [lsort [array names ::lag_window *,-max]] {
      set clock [lindex [split $name ,] 0]
      lappend notes [format "# The output delays of %s are also %.3f ns lower (-max) and higher (-min): the timer sets its\
        lag window against the outside check, while the registers that the budget counts from share it." $clock \
        [expr {$::lag_window($clock,-max) - $::lag_window($clock,-min)}]]
    }
    lappend pending {*}[lrange $notes 0 end-1]
    record [lindex $notes end]
    foreach command $arrival_commands {
      $interpreter alias $command arrival_words $command
    }
    return
  }

  # Drop the file's title, and for an inlined file the label of its source line
  set outer_script [$interpreter eval {info script}]
  $interpreter eval [list info script $path]
  if {$path ne $mode_file} {
    set pending [lrange $pending 0 end-1]
  }
  set body [split $text "\n"]
  if {[string match "#*" [lindex $body 0]]} {
    set body [lrange $body 1 end]
  }
  # A comment that follows a blank line labels a group and stays; one above a statement that
  # writes nothing goes with it.
  set statement ""
  set labels [llength $pending]
  set in_label 1
  foreach line $body {
    append statement $line "\n"
    if {![info complete $statement]} {
      continue
    }
    set trimmed [string trim $statement]
    set statement ""
    if {$trimmed eq ""} {
      lappend pending ""
      set labels [llength $pending]
      set in_label 1
    } elseif {[string index $trimmed 0] eq "#"} {
      lappend pending $trimmed
      if {$in_label} {
        set labels [llength $pending]
      }
    } else {
      set before [llength $::lines]
      $interpreter eval $trimmed
      if {[llength $::lines] == $before} {
        set pending [lrange $pending 0 $labels-1]
      }
      set labels [llength $pending]
      set in_label 0
    }
  }
  $interpreter eval [list info script $outer_script]
}

proc arrival_words {command clock} {
  if {$command ne "at_mean_arrival"} {
    error "views: the constraints use $command, whose number can't be written for both corners"
  }
  return [list -clock $clock -reference_pin mean]
}

# Evaluate the mode's constraints with the sign-off commands recorded as written
set mode_file [file normalize $source_file]
set interpreter [interp create]
$interpreter eval {unset -nocomplain ::env(SCAN_EN_FREE)}
foreach command [$interpreter eval {info commands}] {
  if {$command ni {set if foreach lappend list concat expr info file llength lindex string unset join}} {
    $interpreter hide $command
  }
}
foreach command {get_ports get_pins get_cells get_nets get_clocks all_clocks all_inputs all_outputs all_registers} {
  $interpreter alias $command query $command
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_groups
                 set_clock_transition set_propagated_clock set_driving_cell set_drive set_input_transition set_load
                 set_timing_derate set_case_analysis set_disable_timing set_max_delay set_min_delay set_false_path
                 set_multicycle_path set_max_transition set_max_capacitance set_max_fanout} {
  $interpreter alias $command constraint $command
}
foreach command {set_input_delay set_output_delay} {
  $interpreter alias $command port_delay $command
}
$interpreter alias set_clock_latency clock_latency
$interpreter alias source include $interpreter
set pending {}
set lines {}
include $interpreter $mode_file

# Time every clock through its built tree
lappend pending "" "# Clocks through the built trees"
record "set_propagated_clock \[all_clocks\]"

# Write the file with one blank line between groups
set in [open $mode_file]
set title [lindex [split [read $in] "\n"] 0]
close $in
set out [open $out_file.tmp w]
puts $out "$title of the routed $top_module"
set blank 0
foreach line [list "" {*}$lines] {
  if {$line ne ""} {
    puts $out $line
  } elseif {!$blank} {
    puts $out ""
  }
  set blank [expr {$line eq ""}]
}
close $out
file rename -force $out_file.tmp $out_file
puts "views: wrote $out_file, [llength [lsearch -all -regexp $lines {^[a-z]}]] constraints"
