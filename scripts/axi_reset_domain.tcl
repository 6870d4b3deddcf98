# Flops of the AXI reset

set netlist_file $env(DOMAIN_NETLIST)
set out_dir $env(DOMAIN_DIR)
file mkdir $out_dir
puts "domain: reading $netlist_file"

# Split the netlist into cell instances and their pin connections
set in [open $netlist_file]
set text [read $in]
close $in
set drivers [dict create]
set instances [dict create]
set output_pins {X Y Q Q_N GCLK Z L_HI L_LO}
foreach statement [split $text ";"] {
  if {![regexp {^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$} $statement -> cell name body]} {
    continue
  }
  set name [string trimleft $name \\]
  set pins [dict create]
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
    dict set pins $pin [string trimleft $net \\]
    if {$pin in $output_pins} {
      dict set drivers [string trimleft $net \\] $name
    }
  }
  dict set instances $name [list $cell $pins]
}
puts "domain: [dict size $instances] cells"

# Find the synchronizer's last stage and the cell that selects it against scan_mode
set stage2 [lsearch -all -inline -glob [dict keys $instances] {u_axi_reset.stage2[$]*}]
if {[llength $stage2] != 1} {
  puts "DOMAIN FAIL: [llength $stage2] flops named u_axi_reset.stage2, expected 1"
  exit 1
}
set stage2 [lindex $stage2 0]
set stage2_net [dict get [lindex [dict get $instances $stage2] 1] Q]
set sync_output ""
dict for {name instance} $instances {
  set nets [dict values [lindex $instance 1]]
  if {$stage2_net in $nets && "scan_mode" in $nets} {
    set sync_output [dict get [lindex $instance 1] X]
    puts "domain: synchronizer output $sync_output from $name ([lindex $instance 0])"
    break
  }
}
if {$sync_output eq ""} {
  puts "DOMAIN FAIL: no cell selects $stage2_net against scan_mode"
  exit 1
}

# Trace each flop's reset pin back through buffers, delay cells and inverters
# Hold repair can put a delay cell into the reset tree. The synchronizer's own stages take axi_rst_n itself, and are listed with the flops behind it.
set domain {}
set stages {}
set flops 0
dict for {name instance} $instances {
  lassign $instance cell pins
  if {![dict exists $pins RESET_B]} {
    continue
  }
  incr flops
  set net [dict get $pins RESET_B]
  set inversions 0
  while {[dict exists $drivers $net]} {
    lassign [dict get $instances [dict get $drivers $net]] driver_cell driver_pins
    if {![regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} $driver_cell -> kind]} {
      break
    }
    incr inversions [expr {$kind eq "inv"}]
    set net [dict get $driver_pins A]
  }
  if {$net ni [list $sync_output axi_rst_n]} {
    continue
  }
  if {$inversions % 2} {
    puts "DOMAIN FAIL: $name takes the AXI reset through $inversions inverters"
    exit 1
  }
  if {$net eq $sync_output} {
    lappend domain $name
  } else {
    lappend stages $name
  }
}
if {![llength $domain] || [llength $stages] != 2} {
  puts "DOMAIN FAIL: [llength $domain] flops take their reset from $sync_output and [llength $stages] from axi_rst_n"
  exit 1
}
set out [open $out_dir/axi_reset_flops.txt w]
puts $out [join [lsort [concat $domain $stages]] \n]
close $out
puts "domain: [llength $domain] of $flops flops with a reset take the AXI reset from its synchronizer"
puts "domain: [join [lsort $stages] { and }] take axi_rst_n itself"
puts "domain: all listed in $out_dir/axi_reset_flops.txt"

# Name the core's apply and start pulse registers for the testbench
set out [open $out_dir/pulse_probes.svh w]
foreach {macro register} {APPLY_PULSE u_ctrl.matrix_req START_PULSE u_ctrl.start} {
  set found [lsearch -all -inline -glob [dict keys $instances] "$register\[$\]*"]
  if {[llength $found] != 1} {
    puts "DOMAIN FAIL: [llength $found] flops named $register, expected 1"
    exit 1
  }
  set found [lindex $found 0]
  puts $out "`define $macro dut.\\$found .Q"
  puts "domain: $macro is $found"
}
close $out
puts "DOMAIN PASS: [llength $domain] flops behind the synchronizer and its [llength $stages] stages"
