# Clock tree report

source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file $env(CLOCK_DEF)
set mode [expr {[info exists env(CLOCK_MODE)] ? $env(CLOCK_MODE) : "func"}]
set sdc [dict get [list func $env(CLOCK_SDC) shift $env(CLOCK_SHIFT_SDC)] $mode]
set corners {slow fast}
set clocks {clk axi_clk}
# Hold the trees' mean arrivals together within the skew bound of one tree, so that the lag at the
# registers stays the divider's 0 to 0.5 ns at the ports, give or take a tree's own spread
set lag_min -0.15
set lag_max 0.15

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}

# Add the typical corner, at which sign-off limits the clock slew
# The memories' views are read as the kit gives them. Their fault is a capacitance limit on the data outputs,
# which no clock slew depends on.
set typ_libs [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/${bank_macro}_typ_1p20V_25C.lib \
  $platform_dir/lib/${ref_macro}_typ_1p20V_25C.lib]
set slew_corners [concat $corners typ]
define_corners {*}$slew_corners
foreach corner $slew_corners {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
puts "clocks: reading $def_file"
read_def $def_file
puts "clocks: $mode mode, constraints from $sdc"

# Record every clock path transition that the constraints set, and pass the command on
set clock_path_limits {}
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
  uplevel 1 [list ::sdc_set_max_transition {*}$args]
  if {"-clock_path" in $args} {
    lappend ::clock_path_limits [lindex [lsearch -all -inline -not -regexp $args {^-(clock_path|data_path|rise|fall)$}] 0]
  }
}
read_sdc $sdc
source $rc_file

# Measure the trees alone, from their ports, without the source latency of the lag window
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Extract a routed layout, and estimate a placed one
# The shift mode's session reads the wires that the func mode's session extracted.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef $env(CLOCK_DIR)/clocks.spef
  if {$mode eq "func"} {
    puts "clocks: extracting the routed wires with $rc_rules"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rc_rules
    write_spef $spef
  } else {
    puts "clocks: reading the extracted wires from $spef"
  }

  # Scale the capacitance for the slow and fast corners, as the layout's timing does
  # A leaf buffer's input fed by a long wire reads up to 11 ps more slew at the slow corner than with nominal wires.
  set in [open $spef]
  set nominal [read $in]
  close $in
  foreach corner $slew_corners {
    set scale [expr {[dict exists $rc_spread $corner] ? [dict get $rc_spread $corner] : 1}]
    set corner_spef [file rootname $spef].$mode.$corner.spef
    if {[regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled] != 1} {
      puts "CLOCKS FAIL: no capacitance unit of 1 PF in $spef to scale"
      exit 1
    }
    set out [open $corner_spef w]
    puts -nonewline $out $scaled
    close $out
    puts "clocks: $corner corner wires with [format %.2f $scale] times the nominal capacitance"
    read_spef -corner $corner $corner_spef
  }
  unset nominal
} else {
  puts "clocks: no routed clock wires, estimating wires from the placement"
  estimate_parasitics -placement
}

# Collect every pin that a clock reaches in this mode, the clock ports included
set clock_pins {}
foreach port [get_ports *] {
  if {[sta::is_clock [sta::get_port_pin $port]]} {
    lappend clock_pins $port
  }
}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    lappend clock_pins $pin
  }
}
puts "clocks: $mode mode, [llength $clock_pins] pins on the clock nets"

# Mark the clock pins of registers, memories and clock gates, which the slew limit binds
# The tree's other pins are measured too, and held to a limit only where the constraints set a clock path transition.
set sink_set [dict create]
set gate_clocks [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*" *] -filter "name == CLK"]
foreach pin [concat [all_registers -clock_pins] $gate_clocks] {
  dict set sink_set [get_full_name $pin] 1
}
puts "clocks: $mode mode, [dict size $sink_set] of them clock registers, memories and clock gates"

# Choose the limits and the pins that they bind
# Sign-off limits the slew at registers' clock pins to 150 ps at the typical corner. Here it binds at every corner.
# A clock path transition in the constraints binds every pin of both trees, the smallest where several are set.
set sink_limit 0.150
set tree_limit {}
if {[llength $clock_path_limits]} {
  set tree_limit [tcl::mathfunc::min {*}$clock_path_limits]
  set sink_limit [expr {min($sink_limit, $tree_limit)}]
  set rule [format "%.3f ns at every pin of both trees, the constraints' clock path transition" $tree_limit]
  if {$sink_limit < $tree_limit} {
    append rule [format ", and %.3f ns at register, memory and clock gate clock pins" $sink_limit]
  }
} else {
  set rule [format "%.3f ns at register, memory and clock gate clock pins alone,\
    as the constraints set no clock path transition" $sink_limit]
}
puts "clocks: $mode mode, slews held within $rule"

# Read the worst slew, rising or falling, at every clock pin and corner
set slew_rows {}
set slew_failures {}
foreach corner $slew_corners {
  set slews {}
  set unread {}
  foreach pin $clock_pins {
    with_output_to_variable text [list report_slews -scenes $corner -digits 4 $pin]
    set values {}
    foreach {- rise fall} [regexp -all -inline -line {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)$} $text] {
      lappend values $rise $fall
    }
    # A pin that no driver reaches shows a slew of zero.
    if {[llength $values] == 0 || [tcl::mathfunc::min {*}$values] <= 0} {
      lappend unread [get_full_name $pin]
    } else {
      lappend slews [list [tcl::mathfunc::max {*}$values] [get_full_name $pin]]
    }
  }
  set slews [lsort -real -decreasing -index 0 $slews]

  # List the held pins over their limit, worst first, and any pin without a slew
  set worst none
  set worst_pin -
  set tree_worst none
  set tree_worst_pin -
  set held 0
  set problems {}
  foreach item $slews {
    lassign $item slew pin
    if {[dict exists $sink_set $pin]} {
      if {$worst eq "none"} {
        set worst [format %.3f $slew]
        set worst_pin $pin
      }
      set limit $sink_limit
      set place $pin
    } else {
      if {$tree_worst eq "none"} {
        set tree_worst [format %.3f $slew]
        set tree_worst_pin $pin
      }
      if {$tree_limit eq ""} {
        continue
      }
      set limit $tree_limit
      set place "tree pin $pin"
    }
    incr held
    if {$slew > $limit} {
      lappend problems [format "slew %.3f ns at %s" $slew $place]
    }
  }
  set over [llength $problems]
  foreach pin $unread {
    lappend problems "slew unread at $pin"
  }
  foreach problem [lrange $problems 0 19] {
    puts "clocks: $mode $corner $problem"
  }
  if {[llength $problems] > 20} {
    puts "clocks: $mode $corner and [expr {[llength $problems] - 20}] more pins"
  }

  set passed [expr {[llength $problems] == 0 && $worst ne "none"}]
  if {!$passed} {
    lappend slew_failures "$mode $corner"
  }
  lappend slew_rows [format "clocks: %-6s %-6s %6d %6d %6d %8s  %-7s %-40s %8s  %s" $mode $corner $held $over \
    [llength $unread] $worst [expr {$passed ? "PASS" : "FAIL"}] $worst_pin $tree_worst $tree_worst_pin]
}

# Tabulate the held pins against their limits, with the worst clock pin and the worst other pin of the tree
puts [format "clocks: %-6s %-6s %6s %6s %6s %8s  %-7s %-40s %8s  %s" mode corner \
  [expr {$tree_limit eq "" ? "sinks" : "pins"}] over unread worst verdict \
  "worst clock pin" tree "worst tree pin"]
foreach row $slew_rows {
  puts $row
}

# End the shift mode's session here, since the balance is a matter of the func mode
if {$mode eq "shift"} {
  exit [expr {[llength $slew_failures] > 0}]
}

# Read the arrival of each clock's rising edge at every register and macro clock pin, midway between early and late
set sinks [all_registers -clock_pins]
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
set macro_pins 0
foreach pin $sinks {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
    incr macro_pins
  }
}
puts "clocks: [llength $sinks] register and macro clock pins, $macro_pins of them on macros"
array set arrivals {}
foreach corner $corners {
  set unclocked 0
  foreach pin $sinks {
    with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
    set found 0
    foreach {- clock early late} [regexp -all -inline -line {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
      lappend arrivals($clock,$corner) [expr {($early + $late) / 2}]
      set found 1
    }
    if {!$found} {
      incr unclocked
    }
  }
  puts "clocks: $corner corner read, $unclocked pins reached by no clock edge"
}

# Tabulate insertion delay and skew
puts [format "clocks: %-8s %-6s %6s %8s %8s %8s %8s" clock corner pins min mean max skew]
array set mean {}
set missing 0
foreach clock $clocks {
  foreach corner $corners {
    if {![info exists arrivals($clock,$corner)]} {
      puts [format "clocks: %-8s %-6s %6s" $clock $corner none]
      incr missing
      continue
    }
    set values $arrivals($clock,$corner)
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean($clock,$corner) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "clocks: %-8s %-6s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner [llength $values] $low $mean($clock,$corner) \
      $high [expr {$high - $low}]]
  }
}

# Compare the trees' mean arrivals with the lag window
puts [format "clocks: %-6s %10s %10s %10s  %s" corner "clk mean" "axi mean" difference verdict]
set unbalanced 0
foreach corner $corners {
  if {![info exists mean(clk,$corner)] || ![info exists mean(axi_clk,$corner)]} {
    incr unbalanced
    continue
  }
  set difference [expr {$mean(axi_clk,$corner) - $mean(clk,$corner)}]
  set inside [expr {$difference >= $lag_min && $difference <= $lag_max}]
  if {!$inside} {
    incr unbalanced
  }
  puts [format "clocks: %-6s %10.3f %10.3f %10.3f  %s" $corner $mean(clk,$corner) $mean(axi_clk,$corner) $difference \
    [expr {$inside ? "PASS" : "FAIL"}]]
}

# Read the shift mode in a session of its own
# Its case analysis holds scan_mode and scan_en high, and one session would keep the func mode's constraints beside it.
puts "clocks: starting a session for the shift mode"
flush stdout
set env(CLOCK_MODE) shift
set session [open |[list $env(CLOCK_OPENROAD) -threads [ord::thread_count] -no_splash -exit [info script] 2>@1] r]
unset env(CLOCK_MODE)
set shift_verdicts {}
set shift_rule {}
while {[gets $session line] >= 0} {
  puts $line
  flush stdout
  regexp {^clocks: shift mode, slews held within (.*)$} $line -> shift_rule
  if {[regexp {^clocks: shift +(\S+) +[0-9]+ +[0-9]+ +[0-9]+ +\S+ +(PASS|FAIL) } $line -> corner verdict]} {
    dict set shift_verdicts $corner $verdict
  }
}
set shift_exit 0
if {[catch {close $session} message options]} {
  set shift_exit [lindex [dict get $options -errorcode] end]
}

# Add the shift mode's failures, and fail a session that stopped short
set shift_finished [expr {[dict size $shift_verdicts] == [llength $slew_corners]}]
foreach corner $slew_corners {
  if {![dict exists $shift_verdicts $corner]} {
    set shift_finished 0
  } elseif {[dict get $shift_verdicts $corner] eq "FAIL"} {
    lappend slew_failures "shift $corner"
  }
}
if {($shift_exit ne "0") != ([lsearch -glob $slew_failures "shift *"] >= 0) || $shift_rule eq ""} {
  set shift_finished 0
}

# Give one verdict on the balance and the slews
set faults {}
if {$missing} {
  lappend faults "a clock reaches no register at some corner"
}
if {$unbalanced} {
  lappend faults "axi_clk's mean arrival less clk's lies outside $lag_min to $lag_max ns at $unbalanced corners"
}
if {[llength $slew_failures]} {
  lappend faults "the clock slew is over its limit or unread in [join $slew_failures {, }]"
}
if {!$shift_finished} {
  lappend faults "the shift mode's session did not finish (exit $shift_exit)"
}
if {[llength $faults]} {
  puts "CLOCKS FAIL: [join $faults {, and }]"
  exit 1
}
if {$shift_rule eq $rule} {
  set slew_verdict "the slews are within $rule, in both modes"
} else {
  set slew_verdict "the slews are within $rule in the func mode, and within $shift_rule in the shift mode"
}
puts "CLOCKS PASS: axi_clk's mean arrival less clk's lies inside $lag_min to $lag_max ns at every corner,\
  and $slew_verdict, at [join $slew_corners {, }]"
