# Clock tree report

source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file $env(CLOCK_DEF)
set sdc $env(CLOCK_SDC)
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
define_corners {*}$corners
foreach corner $corners {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
puts "clocks: reading $def_file"
read_def $def_file
read_sdc $sdc
source $rc_file

# Measure the trees alone, from their ports, without the source latency of the lag window
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Extract a routed layout, and estimate a placed one
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  puts "clocks: extracting the routed wires with $rc_rules"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rc_rules
  set spef $env(CLOCK_DIR)/clocks.spef
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
} else {
  puts "clocks: no routed clock wires, estimating wires from the placement"
  estimate_parasitics -placement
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
if {$missing} {
  puts "CLOCKS FAIL: a clock reaches no register at some corner"
  exit 1
}
if {$unbalanced} {
  puts "CLOCKS FAIL: axi_clk's mean arrival less clk's lies outside $lag_min to $lag_max ns at $unbalanced corners"
  exit 1
}
puts "CLOCKS PASS: axi_clk's mean arrival less clk's lies inside $lag_min to $lag_max ns at every corner"
