# Hand-off views read back

set script_file [file normalize [info script]]
source [file join [file dirname $script_file] .. flow settings.tcl]
set top $env(READ_TOP)
set final_dir $env(READ_VIEWS)
set lef_file [expr {[info exists env(READ_LEF)] ? $env(READ_LEF) : "$final_dir/$top.lef"}]
set def_file $final_dir/$top.def
set netlist_file $final_dir/$top.v
set corners {slow fast}

# Ports whose arcs are compared, a few of each interface
set arc_ports {
  pix_valid pix_data[0] pix_data[11] pix_ready
  trk_valid trk_data[0]
  stokes_ready stokes_valid stokes_data[0] stokes_data[31]
  mir_valid mir_x[0]
  s_axi_awvalid s_axi_wdata[0] s_axi_bvalid s_axi_rdata[0]
  scan_in[0] scan_in[7] scan_out[0] scan_out[7]
}

# Largest difference between a model's arc and the flat layout's, in ns
set arc_tolerance 0.050

# Interfaces of the pin table and the slack table
set pin_groups {
  pix {pix_*} trk {trk_*} stokes {stokes_*} mir {mir_*} s_axi {s_axi_*} axi {axi_clk axi_rst_n}
  core {clk rst_n} scan {scan_*} supply {VDD VSS}
}
set port_groups {
  pix_in {input pix_*} pix_ready {output pix_ready} trk_in {input trk_*} stokes_ready {input stokes_ready}
  stokes_out {output stokes_*} mir_out {output mir_*} s_axi_in {input s_axi_*} s_axi_out {output s_axi_*}
  scan_in {input scan_in*} scan_out {output scan_out*} reset {input {rst_n axi_rst_n}}
}

# Print one record for the driver, which reads the session's log
proc data {args} {
  puts "data: [list {*}$args]"
}

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

# Session: the LEF abstract against the routed layout

proc box_side {box die} {
  set sides {}
  if {[$box xMin] <= [$die xMin]} { lappend sides west }
  if {[$box xMax] >= [$die xMax]} { lappend sides east }
  if {[$box yMin] <= [$die yMin]} { lappend sides south }
  if {[$box yMax] >= [$die yMax]} { lappend sides north }
  return $sides
}

# Sides, layers and shapes of a pin, from its boxes
proc pin_shapes {boxes die} {
  set sides {}
  set layers {}
  set shapes {}
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    lappend sides {*}[box_side $box $die]
    lappend layers $layer
    lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set sides [lsort -unique $sides]
  if {![llength $sides]} {
    set sides inside
  }
  return [list [join $sides +] [join [lsort -unique $layers] +] [lsort $shapes]]
}

proc read_lef_part {} {
  global tech_lef cell_lef macro_lefs lef_file def_file top
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  puts "read: LEF $lef_file"
  read_lef $lef_file
  puts "read: DEF $def_file"
  read_def $def_file
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    error "read: the LEF holds no macro $top"
  }
  data size [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
    [$master getWidth] [$master getHeight] [$die dx] [$die dy] [$block getDefUnits]
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    dict set lef_pins [$mterm getName] [list [$mterm getIoType] {*}[pin_shapes $boxes $die]]
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    set def_pin [list [$bterm getIoType] {*}[pin_shapes $boxes $die]]
    if {[dict exists $lef_pins $name]} {
      data pin $name $def_pin [dict get $lef_pins $name]
      dict unset lef_pins $name
    } else {
      data pin $name $def_pin {}
    }
  }
  dict for {name lef_pin} $lef_pins {
    data pin $name {} $lef_pin
  }
}

# Sessions in the timer: figures of a port's arcs
# Each figure counts from the port's pins as the model does: an input's setup or hold against the clock pin,
# and an output's delay from the clock pin. The models were written without the port drivers, so the
# figures are read without them too.

proc read_undriven_constraints {sdc} {
  set in [open $sdc]
  set text [regsub -all -line {^set_driving_cell .*$} [read $in] ""]
  close $in
  set copy $::env(READ_DIR)/[file rootname [file tail $sdc]].undriven.sdc
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  puts "read: constraints $sdc, without the port drivers"
  read_sdc $copy
}

proc pin_arrival {port min_max} {
  set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
  return [[sta::vertex_worst_arrival_path_rf $vertex rise $min_max] arrival]
}

proc clock_ports {clock} {
  return [lmap pin [get_property [get_clocks $clock] sources] {get_full_name $pin}]
}

proc input_figures {port} {
  set figures {}
  foreach {check min_max} {setup max hold min} {
    foreach path_end [find_timing_paths -from [get_ports $port] -path_delay $min_max -group_path_count 1000 \
                        -endpoint_path_count 1] {
      if {![$path_end is_check]} {
        continue
      }
      set path [$path_end path]
      set data [expr {[$path arrival] - [[$path start_path] arrival]}]
      set clock [get_name [$path_end target_clk]]
      set clock_pin [pin_arrival [lindex [clock_ports $clock] 0] [expr {$check eq "setup" ? "min" : "max"}]]
      set latency [expr {[[$path_end target_clk_path] arrival] - $clock_pin}]
      set value [ns [expr {$check eq "setup" ? $data - $latency : $latency - $data}]]
      set value [expr {$value + [ns [$path_end margin]]}]
      if {![dict exists $figures $check,$clock] || $value > [dict get $figures $check,$clock]} {
        dict set figures $check,$clock $value
      }
    }
  }
  return $figures
}

proc output_figures {port} {
  set figures {}
  foreach {check min_max} {output_max max output_min min} {
    foreach path_end [find_timing_paths -to [get_ports $port] -path_delay $min_max -group_path_count 100 \
                        -endpoint_path_count 100] {
      set clock [get_name [get_property $path_end startpoint_clock]]
      set clock_pin [pin_arrival [lindex [clock_ports $clock] 0] $min_max]
      set value [ns [expr {[[$path_end path] arrival] - $clock_pin}]]
      set key $check,$clock
      if {![dict exists $figures $key] || ($min_max eq "max") == ($value > [dict get $figures $key])} {
        dict set figures $key $value
      }
    }
  }
  return $figures
}

proc arc_figures {ports} {
  set figures {}
  foreach port $ports {
    if {![llength [get_ports -quiet $port]]} {
      error "read: no port $port"
    }
    if {[get_property [get_ports $port] direction] eq "input"} {
      dict set figures $port [input_figures $port]
    } else {
      dict set figures $port [output_figures $port]
    }
  }
  return $figures
}

# Worst setup and hold slack of each interface
proc group_slacks {label} {
  global port_groups
  foreach {group query} $port_groups {
    lassign $query direction pattern
    set ports [get_ports -quiet $pattern -filter "direction == $direction"]
    set slacks {}
    foreach min_max {max min} {
      set worst ""
      if {$direction eq "input"} {
        set path_ends [find_timing_paths -from $ports -path_delay $min_max]
      } else {
        set path_ends [find_timing_paths -to $ports -path_delay $min_max]
      }
      foreach path_end $path_ends {
        set slack [ns [$path_end slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend slacks $worst
    }
    data slack $label $group [llength $ports] {*}$slacks
  }
}

proc read_corner_libraries {corner} {
  define_corners $corner
  foreach lib [set ::${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}

# Session: the timing model of one corner in a shell, as the chip reads it

proc read_model_part {corner} {
  global final_dir top netlist_file arc_ports env
  read_corner_libraries $corner
  set model $final_dir/${top}_$corner.lib
  puts "read: Liberty $model"
  read_liberty -corner $corner $model

  # Write a shell with the block's ports, taken from the netlist's header
  set in [open $netlist_file]
  set text [read $in]
  close $in
  set names {}
  set declarations {}
  foreach {- direction range name} [regexp -all -inline -line \
      {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $text] {
    lappend names $name
    lappend declarations "  $direction $range$name;"
  }
  set shell $env(READ_DIR)/shell_$corner.v
  set out [open $shell w]
  puts $out "module ${top}_shell ([join $names {, }]);"
  puts $out [join $declarations "\n"]
  puts $out "  $top u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $shell
  link_design ${top}_shell

  read_undriven_constraints $final_dir/$top.func.sdc
  set_clock_latency -source 0 [all_clocks]
  data arcs liberty $corner func [arc_figures $arc_ports]
}

# Session: the routed layout of one mode and corner with the standalone or the source constraints

proc read_flat_part {corner mode constraints} {
  global tech_lef cell_lef macro_lefs def_file final_dir top arc_ports
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_corner_libraries $corner
  read_def $def_file
  set sdc $final_dir/$top.$mode.sdc
  if {$constraints eq "standalone"} {
    puts "read: constraints $sdc"
    read_sdc $sdc
  } elseif {$constraints eq "undriven"} {
    read_undriven_constraints $sdc
  } else {
    set ::clock_tree_built 1
    unset -nocomplain ::env(SCAN_EN_FREE)
    read_sdc [file join [file dirname $::script_file] .. constraints $mode.sdc]
    set_propagated_clock [all_clocks]
  }
  puts "read: parasitics $final_dir/$top.$corner.spef"
  read_spef $final_dir/$top.$corner.spef
  if {$constraints ne "undriven"} {
    group_slacks [list $constraints $mode $corner]
    return
  }
  set_clock_latency -source 0 [all_clocks]
  set derated [arc_figures $arc_ports]
  unset_timing_derate
  data arcs flat $corner $mode $derated [arc_figures $arc_ports]
}

# Session: the netlist with one corner's parasitics

proc read_netlist_part {corner spef_corner} {
  global netlist_file final_dir top
  read_corner_libraries $corner
  puts "read: netlist $netlist_file"
  read_verilog $netlist_file
  link_design $top
  set spef $final_dir/$top.$spef_corner.spef
  puts "read: parasitics $spef"
  read_spef $spef
  set nets [get_nets *]
  set loaded 0
  foreach net $nets {
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] || \
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      incr loaded
    }
  }

  # Sort the drivers without parasitics into those with loads and those whose net ends at the driver
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  puts $report
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $report -> count \
          listing partial]} {
    error "read: no annotation counts in the report"
  }
  set unannotated 0
  set unloaded 0
  foreach name [string trim $listing] {
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -of_objects [get_ports $name]]}]
    # A driver without a net, such as a spare gate's open output, has no load
    if {![llength $net] || $net eq "NULL"} {
      incr unloaded
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] || \
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      incr unannotated
      puts "read: unannotated net [get_full_name $net], driven by $name"
    } else {
      incr unloaded
    }
  }
  if {$unannotated + $unloaded != $count} {
    error "read: $count unannotated drivers listed, [expr {$unannotated + $unloaded}] read"
  }
  set in [open $spef]
  set spef_nets [regexp -all -line {^\*D_NET } [read $in]]
  close $in
  data annotation $spef_corner [llength $nets] $loaded $unannotated $partial $unloaded $spef_nets
}

# Run one session part and stop
if {[info exists env(READ_PART)]} {
  read_$env(READ_PART)_part {*}$env(READ_ARGS)
  exit 0
}

# Driver: check the files, read them in sessions of their own, and tabulate

set read_dir $env(READ_DIR)
file mkdir $read_dir
set failures 0
set rows 0

proc row {format args} {
  incr ::rows
  puts "read: [format $format {*}$args]"
}

proc fail {format args} {
  incr ::failures
  row "$format  FAIL" {*}$args
}

puts "read: views of $top in $final_dir"
set missing 0
row "%-8s %-32s %12s" file name bytes
foreach name [list $top.gds [file tail $lef_file] $top.def $top.v ${top}_slow.lib ${top}_fast.lib \
                $top.slow.spef $top.fast.spef $top.nom.spef $top.func.sdc $top.shift.sdc] {
  set path [expr {$name eq [file tail $lef_file] ? $lef_file : "$final_dir/$name"}]
  if {![file exists $path] || [file size $path] == 0} {
    fail "%-8s %-32s %12s" file $name missing
    incr missing
  } else {
    row "%-8s %-32s %12d" file $name [file size $path]
  }
}
if {$missing} {
  puts "VIEWS FAIL: $missing files missing in $final_dir"
  exit 1
}

# Read the constraints as text: plain commands only, none of the flow's variables or procedures
set exception_pattern {^set_(max_delay|min_delay|false_path|multicycle_path|case_analysis|disable_timing|clock_groups)}
foreach mode {func shift} {
  set sdc $final_dir/$top.$mode.sdc
  set in [open $sdc]
  set lines [split [read $in] "\n"]
  close $in
  set commands 0
  set foreign {}
  foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    incr commands
    if {![regexp {^(create_clock|set_[a-z_]+) } $line] || \
        [regexp {\$|reference_pin|mean_arrival|::env|\[(info|expr|file)} $line]} {
      lappend foreign $line
    }
  }

  # Count the exceptions with a comment above their group
  set exceptions [lsearch -all -regexp $lines $exception_pattern]
  set reasons 0
  foreach index $exceptions {
    set above [expr {$index - 1}]
    while {$above >= 0 && [regexp $exception_pattern [lindex $lines $above]]} {
      incr above -1
    }
    if {[string match "#*" [lindex $lines $above]]} {
      incr reasons
    }
  }
  set format "%-8s %-32s %3d commands, %d exceptions, %d with a reason, %d not plain"
  set arguments [list sdc [file tail $sdc] $commands [llength $exceptions] $reasons [llength $foreign]]
  if {[llength $foreign] || $reasons < [llength $exceptions]} {
    fail $format {*}$arguments
    foreach line $foreign {
      puts "read:   not plain: $line"
    }
  } else {
    row $format {*}$arguments
  }
}

# Read the header of each timing model, which must give its corner's voltage and temperature
proc library_header {path} {
  set in [open $path]
  set text [read $in 20000]
  close $in
  if {![regexp {library\s*\(\s*"?([^")]+)"?\s*\)} $text -> name] || \
      ![regexp {nom_voltage\s*:\s*([-0-9.]+)} $text -> voltage] || \
      ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> temperature]} {
    error "read: no library header in $path"
  }
  return [list $name [expr {double($voltage)}] [expr {double($temperature)}]]
}

foreach corner $corners {
  set lib $final_dir/${top}_$corner.lib
  lassign [library_header $lib] library voltage temperature
  lassign [library_header [lindex [set ${corner}_libs] 0]] - kit_voltage kit_temperature
  set in [open $lib]
  set text [read $in]
  close $in
  set format "%-8s %-32s %s, %.2f V, %.0f C (the kit's %.2f V, %.0f C), %d cell, %d pins"
  set arguments [list liberty [file tail $lib] $library $voltage $temperature $kit_voltage $kit_temperature \
    [regexp -all {\n\s*cell\s*\(} $text] [regexp -all {\n\s*pin\s*\(} $text]]
  if {$voltage != $kit_voltage || $temperature != $kit_temperature} {
    fail $format {*}$arguments
  } else {
    row $format {*}$arguments
  }
}

# Sessions: name, tool, part and its arguments
set layout_tool $env(READ_LAYOUT)
set timer $env(READ_TIMER)
set static_timer $env(READ_STA)
set parts [expr {[info exists env(READ_PARTS)] ? $env(READ_PARTS) : {lef model flat netlist}}]
set sessions {}
if {"lef" in $parts} {
  lappend sessions lef $layout_tool lef {}
}
foreach corner $corners {
  if {"model" in $parts} {
    lappend sessions model_$corner $static_timer model [list $corner]
  }
  foreach mode {func shift} {
    if {"flat" in $parts} {
      lappend sessions flat_${mode}_$corner $timer flat [list $corner $mode undriven]
      lappend sessions standalone_${mode}_$corner $timer flat [list $corner $mode standalone]
      lappend sessions source_${mode}_$corner $timer flat [list $corner $mode source]
    }
  }
  if {"netlist" in $parts} {
    lappend sessions netlist_$corner $static_timer netlist [list $corner $corner]
  }
}
if {"netlist" in $parts} {
  lappend sessions netlist_nom $static_timer netlist {slow nom}
}

# Run the sessions a few at a time, each on one thread
set jobs [expr {[info exists env(READ_JOBS)] ? $env(READ_JOBS) : 4}]
set running 0
set queue $sessions
array set session_status {}

proc start_session {} {
  global queue running read_dir script_file env
  set queue [lassign $queue name tool part arguments]
  set env(READ_PART) $part
  set env(READ_ARGS) $arguments
  set channel [open "|$tool [list $script_file] 2>@1" r]
  unset env(READ_PART) env(READ_ARGS)
  set log [open $read_dir/$name.log w]
  fconfigure $channel -blocking 0
  fileevent $channel readable [list end_session $channel $log $name]
  set ::started($name) [clock seconds]
  incr running
  puts "read: $name started"
}

proc end_session {channel log name} {
  global running session_status
  puts -nonewline $log [read $channel]
  if {![eof $channel]} {
    return
  }
  close $log
  fconfigure $channel -blocking 1
  set status 0
  if {[catch {close $channel} message options]} {
    set status [lindex [dict get $options -errorcode] 2]
    if {$status eq ""} {
      set status 1
    }
  }
  set session_status($name) $status
  incr running -1
  puts "read: $name ended with exit $status after [expr {[clock seconds] - $::started($name)}] s"
  set ::wake 1
}

while {[llength $queue] || $running} {
  while {[llength $queue] && $running < $jobs} {
    start_session
  }
  vwait ::wake
}

# Collect each session's records, and every warning or error that a read left
set records {}
foreach {name tool part arguments} $sessions {
  set in [open $read_dir/$name.log]
  set log [split [read $in] "\n"]
  close $in
  set complaints [lsearch -all -inline -regexp $log {^\[(WARNING|ERROR)|^(Error|Warning)\M}]
  if {$session_status($name) != 0 || [llength $complaints]} {
    fail "%-8s %-32s exit %s, %d warnings or errors (log %s)" session $name $session_status($name) \
      [llength $complaints] $read_dir/$name.log
    foreach line [lrange $complaints 0 9] {
      puts "read:   $line"
    }
  }
  foreach line [lsearch -all -inline $log "data: *"] {
    lappend records [string range $line 6 end]
  }
}

# Table of pins: the LEF against the DEF
set pin_records [lmap record $records {if {[lindex $record 0] eq "pin"} {set record} else continue}]
if {"lef" in $parts} {
  foreach record $records {
    if {[lindex $record 0] eq "size"} {
      lassign $record - same lef_width lef_height die_width die_height units
      set format "%-8s %-32s LEF %.2f x %.2f um, DEF die %.2f x %.2f um"
      set arguments [list lef size [expr {$lef_width / double($units)}] [expr {$lef_height / double($units)}] \
        [expr {$die_width / double($units)}] [expr {$die_height / double($units)}]]
      if {$same} {
        row $format {*}$arguments
      } else {
        fail $format {*}$arguments
      }
    }
  }
  if {![llength $pin_records]} {
    fail "%-8s %-32s no pins read" lef pins
  }
  row "%-8s %-10s %5s %5s  %-24s %-16s %s" lef group DEF LEF side layer mismatches
  set grouped {}
  foreach {group patterns} $pin_groups {
    set def_count 0
    set lef_count 0
    set sides {}
    set layers {}
    set bad {}
    foreach record $pin_records {
      lassign $record - name def_pin lef_pin
      if {$name in $grouped} {
        continue
      }
      set member 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set member 1
        }
      }
      if {!$member} {
        continue
      }
      lappend grouped $name
      lassign $def_pin def_type def_side def_layer def_shapes
      lassign $lef_pin lef_type lef_side lef_layer lef_shapes
      incr def_count [expr {[llength $def_pin] > 0}]
      incr lef_count [expr {[llength $lef_pin] > 0}]
      lappend sides $def_side
      lappend layers $def_layer
      if {$def_pin ne $lef_pin} {
        lappend bad [list $name $def_type $def_side $def_layer $lef_type $lef_side $lef_layer \
          [expr {$def_shapes eq $lef_shapes}]]
      }
    }
    set format "%-8s %-10s %5d %5d  %-24s %-16s %d"
    set arguments [list lef $group $def_count $lef_count [join [lsort -unique $sides] ,] [join [lsort -unique $layers] ,] \
      [llength $bad]]
    if {[llength $bad]} {
      fail $format {*}$arguments
    } else {
      row $format {*}$arguments
    }
    foreach item $bad {
      lassign $item name def_type def_side def_layer lef_type lef_side lef_layer same_shapes
      puts [format "read:   pin %s: DEF %s %s %s, LEF %s %s %s%s" $name $def_type $def_side $def_layer \
        [expr {$lef_type eq "" ? "none" : $lef_type}] $lef_side $lef_layer [expr {$same_shapes ? "" : ", shapes differ"}]]
    }
  }
  set ungrouped [lmap record $pin_records {
    if {[lindex $record 1] in $grouped} continue
    lindex $record 1
  }]
  if {[llength $ungrouped]} {
    fail "%-8s %-10s %d pins in no group: %s" lef other [llength $ungrouped] [join $ungrouped]
  }
}

# Table of arcs: each model beside the flat layout
set arcs {}
foreach record $records {
  if {[lindex $record 0] eq "arcs"} {
    lassign $record - source corner mode figures nominal
    dict for {port checks} $figures {
      dict for {key value} $checks {
        dict set arcs $corner,$port,$key $source,$mode $value
        if {$source eq "flat"} {
          dict set arcs $corner,$port,$key nominal,$mode [dict get $nominal $port $key]
        }
      }
    }
  }
}
if {"model" in $parts && "flat" in $parts} {
  row "%-8s %-6s %-16s %-11s %-8s %8s %8s %10s %8s" arc corner port check clock liberty flat difference "no OCV"
  foreach corner $corners {
    foreach port $arc_ports {
      set mode [expr {[string match scan_* $port] ? "shift" : "func"}]
      set keys {}
      foreach key [dict keys $arcs] {
        lassign [split $key ,] key_corner key_port check clock
        if {$key_corner eq $corner && $key_port eq $port} {
          lappend keys $check,$clock
        }
      }
      if {![llength $keys]} {
        fail "%-8s %-6s %-16s no arc in the model or the layout" arc $corner $port
      }
      foreach key $keys {
        lassign [split $key ,] check clock
        set values [dict get $arcs $corner,$port,$key]
        set liberty [expr {[dict exists $values liberty,func] ? [dict get $values liberty,func] : ""}]
        set flat [expr {[dict exists $values flat,$mode] ? [dict get $values flat,$mode] : ""}]
        set nominal [expr {[dict exists $values nominal,$mode] ? [dict get $values nominal,$mode] : ""}]
        if {$liberty eq "" || $flat eq ""} {
          fail "%-8s %-6s %-16s %-11s %-8s %8s %8s" arc $corner $port $check $clock \
            [expr {$liberty eq "" ? "none" : [format %.3f $liberty]}] [expr {$flat eq "" ? "none" : [format %.3f $flat]}]
          continue
        }
        set format "%-8s %-6s %-16s %-11s %-8s %8.3f %8.3f %10.3f %8.3f"
        set difference [expr {abs($flat - $liberty) < 0.0005 ? 0.0 : $flat - $liberty}]
        set arguments [list arc $corner $port $check $clock $liberty $flat $difference $nominal]
        if {abs($flat - $liberty) > $arc_tolerance} {
          fail $format {*}$arguments
        } else {
          row $format {*}$arguments
        }
      }
    }
  }
}

# Table of interface slacks: the standalone constraints beside the source constraints
set slacks {}
foreach record $records {
  if {[lindex $record 0] eq "slack"} {
    lassign $record - label group count setup hold
    lassign $label constraints mode corner
    dict set slacks $mode,$corner,$group $constraints [list $count $setup $hold]
  }
}
if {"flat" in $parts} {
  row "%-8s %-6s %-6s %-13s %5s %9s %9s %9s %9s" slack mode corner interface ports setup "(source)" hold "(source)"
  foreach mode {func shift} {
    foreach corner $corners {
      foreach {group query} $port_groups {
        set values [dict get $slacks $mode,$corner,$group]
        lassign [dict get $values standalone] count setup hold
        lassign [dict get $values source] - source_setup source_hold
        set numbers [lmap value [list $setup $source_setup $hold $source_hold] {
          if {$value eq ""} {string cat -} else {format %.3f $value}
        }]
        row "%-8s %-6s %-6s %-13s %5d %9s %9s %9s %9s" slack $mode $corner $group $count {*}$numbers
      }
    }
  }
}

# Table of parasitics: every net of the netlist annotated
if {"netlist" in $parts} {
  row "%-8s %-6s %7s %7s %9s %11s %8s %9s %9s" spef corner nets loaded annotated unannotated partial unloaded \
    "SPEF nets"
  foreach record $records {
    if {[lindex $record 0] eq "annotation"} {
      lassign $record - corner nets loaded unannotated partial unloaded spef_nets
      set format "%-8s %-6s %7d %7d %9d %11d %8d %9d %9d"
      set arguments [list spef $corner $nets $loaded [expr {$loaded - $unannotated - $partial}] $unannotated $partial \
        $unloaded $spef_nets]
      if {$unannotated || $partial} {
        fail $format {*}$arguments
      } else {
        row $format {*}$arguments
      }
    }
  }
}

if {$failures} {
  puts "VIEWS FAIL: $failures of $rows rows failed"
  exit 1
}
puts "VIEWS PASS: $rows rows, every view read"
