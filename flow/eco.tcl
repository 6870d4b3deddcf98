# Functional ECO on a routed database

source [file join [file dirname [info script]] setup.tcl]
set clock_tree_built 1
set start_db $env(ECO_START)
set eco_name $env(ECO_NAME)
source $env(ECO_DEFINITION)
file mkdir $build_dir/reports

# Open the routed database before fill, and keep it as the start of the comparison
read_timing_libraries
read_db $start_db
read_constraints
write_def $build_dir/start.def
puts "eco: started from $start_db, [llength [[block] getInsts]] cells"

set start_cells [dict create]
foreach inst [[block] getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Keep the pins of every routed net, so that the nets whose pins change are routed again
proc pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

foreach net [[block] getNets] {
  set routed_pins([$net getName]) [pins_of $net]
}

# Open an incremental route, which follows every edit from here on
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# Index the reference netlist by cell, net driver and port
source $build_dir/reference.tcl
foreach cell $reference_cells {
  lassign $cell name master pins
  set ref_master($name) $master
  set ref_pins($name) {}
  foreach {pin direction net} $pins {
    dict set ref_pins($name) $pin [list $direction $net]
    if {$direction eq "OUTPUT"} {
      set ref_driver($net) [list cell $name $pin]
    }
  }
}
foreach port $reference_ports {
  lassign $port name direction net
  set ref_port($name) [list $direction $net]
  if {$direction eq "INPUT"} {
    set ref_driver($net) [list port $name]
  }
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc regexp_any {name patterns} {
  foreach pattern $patterns {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_buffer {master} {
  return [matches_any $master $::eco_buffer_masters]
}

proc is_boundary {master} {
  return [matches_any $master $::eco_boundary_masters]
}

# Name a cell's function without its drive strength
proc base_function {master} {
  return [regsub {_[0-9]+$} $master {}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

# Follow a database net back through buffers, delay cells and inverter pairs to the net that carries its
# signal first
proc through {master} {
  if {[is_buffer $master]} {
    return buffer
  }
  if {[matches_any $master $::eco_inverter_masters]} {
    return inverter
  }
  return {}
}

proc canonical {net} {
  set start $net
  if {[info exists ::canonical_of($start)]} {
    return $::canonical_of($start)
  }
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set kind [through [[[$driver getInst] getMaster] getName]]
    set input [[$driver getInst] findITerm A]
    if {$kind eq {} || $input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    if {$kind eq "buffer"} {
      set net [$input getNet]
      continue
    }
    set second [net_driver [$input getNet]]
    if {$second eq "NULL" || [through [[[$second getInst] getMaster] getName]] ne "inverter"} {
      break
    }
    set net [[[$second getInst] findITerm A] getNet]
  }
  set ::canonical_of($start) $net
  return $net
}

# Number each distinct structure once, so that equal numbers mean equal logic
proc intern {key} {
  if {![dict exists $::structures $key]} {
    dict set ::structures $key [dict size $::structures]
  }
  return [dict get $::structures $key]
}
set structures [dict create]

# Sort the inputs that a cell's function lets swap: plain one-letter pins (A, B, C, D) with each other, and
# numbered pins of one letter (A1, A2). An inverted pin (A_N) or a select keeps its place.
proc structure_key {master pin inputs} {
  set function [base_function $master]
  set groups [dict create]
  foreach {input id} $inputs {
    if {[string match *mux* $function]} {
      set group $input
    } elseif {[regexp {^([A-Z])[0-9]$} $input -> letter]} {
      set group $letter
    } elseif {[regexp {^[A-D]$} $input]} {
      set group plain
    } else {
      set group $input
    }
    dict lappend groups $group $id
  }
  set parts [list $function $pin]
  foreach group [lsort [dict keys $groups]] {
    lappend parts "$group=[join [lsort -integer [dict get $groups $group]] ,]"
  }
  return [join $parts |]
}

# Structure of a database net, from its canonical signal back to registers, memories and ports
proc db_structure {net} {
  set net [canonical $net]
  if {[info exists ::db_structure_of($net)]} {
    return $::db_structure_of($net)
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0 && [[lindex $bterms 0] getIoType] eq "INPUT"} {
      set id [intern "port|[[lindex $bterms 0] getName]"]
    } else {
      set id [intern "undriven|[$net getName]"]
    }
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[is_boundary $master]} {
      set id [intern "boundary|[$inst getName]|$pin"]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm isSpecial]} {
          continue
        }
        set input_net [$iterm getNet]
        lappend inputs [[$iterm getMTerm] getName] [expr {$input_net eq "NULL" ? [intern open] : [db_structure $input_net]}]
      }
      set id [intern [structure_key $master $pin $inputs]]
    }
  }
  set ::db_structure_of($net) $id
  return $id
}

# Structure of a reference net in the same numbering
proc ref_structure {ref_net} {
  if {[info exists ::ref_structure_of($ref_net)]} {
    return $::ref_structure_of($ref_net)
  }
  if {![info exists ::ref_driver($ref_net)]} {
    set id [intern "undriven|$ref_net"]
  } elseif {[lindex $::ref_driver($ref_net) 0] eq "port"} {
    set id [intern "port|[lindex $::ref_driver($ref_net) 1]"]
  } else {
    lassign $::ref_driver($ref_net) kind name pin
    set master $::ref_master($name)
    set kind [through $master]
    if {$kind eq "buffer"} {
      set id [ref_structure [lindex [dict get $::ref_pins($name) A] 1]]
    } elseif {[is_boundary $master]} {
      set id [intern "boundary|$name|$pin"]
    } else {
      set inputs {}
      dict for {input value} $::ref_pins($name) {
        lassign $value direction net
        if {$direction eq "INPUT"} {
          lappend inputs $input [ref_structure $net]
        }
      }
      set id [intern [structure_key $master $pin $inputs]]
    }
  }
  set ::ref_structure_of($ref_net) $id
  return $id
}

# Create the registers that the reference adds, as scan flops of the same kind
set new_registers {}
foreach cell $reference_cells {
  lassign $cell name master
  if {[matches_any $master $eco_register_masters] && [[block] findInst $name] eq "NULL"} {
    if {![dict exists $scan_cell_map $master]} {
      error "eco: the new register $name is a $master, which has no scan twin"
    }
    set flop [odb::dbInst_create [block] [[ord::get_db] findMaster [dict get $scan_cell_map $master]] $name]
    lappend new_registers $flop
    [$flop findITerm Q] connect [odb::dbNet_create [block] "${eco_name}_net_[incr net_count]"]
    puts "eco: new register $name ([[$flop getMaster] getName])"
  }
}

# Number the structure of every database net
foreach net [[block] getNets] {
  if {![$net isSpecial]} {
    lappend db_nets_of([db_structure $net]) [canonical $net]
  }
}
puts "eco: [dict size $structures] distinct structures in the database"

# Find a database net that carries the signal of a reference net, or "" where the logic is new
proc match {ref_net} {
  set id [ref_structure $ref_net]
  if {[info exists ::db_nets_of($id)]} {
    return [lindex $::db_nets_of($id) 0]
  }
  return ""
}

# Take the registers and ports whose logic the edit changes
# A new synthesis maps unchanged logic differently, so the edit names its registers and ports, and the
# equivalence check of sign-off proves that nothing else changed.
set changed_pins {}
set changed_ports {}
foreach cell $reference_cells {
  lassign $cell name master
  if {![matches_any $master $eco_register_masters] || ![regexp_any [string map {\\ {}} $name] $eco_registers]} {
    continue
  }
  set inst [[block] findInst $name]
  foreach pin $eco_root_pins {
    if {[dict exists $ref_pins($name) $pin]} {
      lappend changed_pins [list $inst $pin [lindex [dict get $ref_pins($name) $pin] 1]]
    }
  }
}
foreach name $eco_ports {
  if {![info exists ref_port($name)] || [lindex $ref_port($name) 0] ne "OUTPUT"} {
    error "eco: the reference has no output port $name"
  }
  lappend changed_ports [list $name [lindex $ref_port($name) 1]]
}
foreach item $changed_pins {
  lassign $item inst pin
  puts "eco: [$inst getName]/$pin takes new logic"
}
foreach item $changed_ports {
  puts "eco: port [lindex $item 0] takes a new driver"
}
if {[llength $changed_pins] + [llength $changed_ports] == 0} {
  error "eco: no register or port of the reference matches the edit's names"
}

# Copy the reference's new logic, and connect it to the signals that the database already has
set new_cells $new_registers
set touched_nets {}
proc build {ref_net} {
  set signal [match $ref_net]
  if {$signal ne ""} {
    return $signal
  }
  if {[info exists ::built($ref_net)]} {
    return $::built($ref_net)
  }
  lassign $::ref_driver($ref_net) kind name pin
  set master $::ref_master($name)
  if {[is_buffer $master]} {
    set ::built($ref_net) [build [lindex [dict get $::ref_pins($name) A] 1]]
    return $::built($ref_net)
  }
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] "${::eco_name}_cell_[incr ::cell_count]"]
  lappend ::new_cells $inst
  set net [odb::dbNet_create [block] "${::eco_name}_net_[incr ::net_count]"]
  [$inst findITerm $pin] connect $net
  set ::built($ref_net) $net
  lappend ::touched_nets $net
  puts "eco: [$inst getName] is the reference's $name ($master)"
  dict for {input value} $::ref_pins($name) {
    lassign $value direction source
    if {$direction eq "INPUT"} {
      set input_net [build $source]
      [$inst findITerm $input] connect $input_net
      lappend ::touched_nets $input_net
    }
  }
  return $net
}

set dead_candidates {}
foreach item $changed_pins {
  lassign $item inst pin ref_net
  set iterm [$inst findITerm $pin]
  set net [build $ref_net]
  if {[$iterm getNet] ne "NULL"} {
    lappend touched_nets [$iterm getNet]
    lappend dead_candidates [net_driver [$iterm getNet]]
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched_nets $net
}

# Drive each changed output port's buffer from the new logic
foreach item $changed_ports {
  lassign $item name ref_net
  set port_net [[[block] findBTerm $name] getNet]
  set buffer [net_driver $port_net]
  if {$buffer eq "NULL" || ![is_buffer [[[$buffer getInst] getMaster] getName]]} {
    error "eco: the port $name has no buffer to take the new signal"
  }
  set input [[$buffer getInst] findITerm A]
  lappend touched_nets [$input getNet]
  lappend dead_candidates [net_driver [$input getNet]]
  $input disconnect
  set net [build $ref_net]
  $input connect $net
  lappend touched_nets $net
}

# Forget the signals traced before the edit
array unset canonical_of

# Place each new cell at the mean place of the placed cells on its nets, in a few sweeps for chains of new cells
proc neighbour_centre {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell isPlaced]} {
        lassign [$cell getLocation] cell_x cell_y
        set x [expr {$x + $cell_x}]
        set y [expr {$y + $cell_y}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

for {set sweep 0} {$sweep < 5} {incr sweep} {
  foreach inst $new_cells {
    set centre [neighbour_centre $inst]
    if {$centre ne {}} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {![$inst isPlaced]} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

# Take the nearest net of a signal's buffer tree that has room for one more load
proc nearest_with_room {net inst {leaves_only 0}} {
  set root [canonical $net]
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance 0
  foreach candidate $::signal_nets([$root getName]) {
    if {[load_count $candidate] >= $::eco_fanout_limit} {
      continue
    }
    set driver [net_driver $candidate]
    if {$driver eq "NULL"} {
      set driver_inst $inst
    } else {
      set driver_inst [$driver getInst]
    }
    if {$leaves_only} {
      set leaf 1
      foreach iterm [$candidate getITerms] {
        if {[$iterm getIoType] eq "INPUT" && ![matches_any [[[$iterm getInst] getMaster] getName] $::eco_register_sinks]} {
          set leaf 0
        }
      }
      if {!$leaf} {
        continue
      }
    }
    set distance 0
    foreach iterm [$candidate getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lassign [[$iterm getInst] getLocation] load_x load_y
        set distance [expr {max($distance, abs($load_x - $x) + abs($load_y - $y))}]
      }
    }
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

proc net_with_room {net inst {leaves_only 0}} {
  set found [nearest_with_room $net $inst $leaves_only]
  if {$found eq "NULL"} {
    error "eco: no net of [[canonical $net] getName]'s tree has room for [$inst getName]"
  }
  return $found
}

# Group every net under the signal that it carries, for the choice of a tree net with room
foreach net [[block] getNets] {
  lappend signal_nets([[canonical $net] getName]) $net
}

# Move inputs of new cells off nets that the edit took past the fanout limit
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [load_count $net] <= $eco_fanout_limit} {
      continue
    }
    set other [nearest_with_room $net $inst]
    if {$other eq "NULL"} {
      puts "eco: [$net getName] has no tree net with room, so repair will buffer it"
      continue
    }
    $iterm disconnect
    $iterm connect $other
    lappend touched_nets $other
    puts "eco: [$inst getName]/[[$iterm getMTerm] getName] moved from [$net getName] to [$other getName] for fanout"
  }
}

# Clock, reset, scan enable and chain of each new register
# Each joins the nearest net of its signal's tree that has room under the fanout limit. The clock takes a leaf
# net of the same clock that drives registers alone, so that the flop sees the insertion delay of its neighbours.
set scan_enable [[[block] findBTerm scan_en] getNet]
foreach flop $new_registers {
  set name [$flop getName]
  set clock_net [match [lindex [dict get $ref_pins($name) CLK] 1]]
  set leaf [net_with_room $clock_net $flop 1]
  [$flop findITerm CLK] connect $leaf
  set clocked {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getInst] ne $flop} {
      lappend clocked [[$iterm getInst] getName]
    }
  }
  puts "eco: $name joins the clock leaf [$leaf getName], which clocks [join $clocked {, }]"
  foreach pin {RESET_B SET_B} {
    if {[dict exists $ref_pins($name) $pin]} {
      set reset_net [net_with_room [match [lindex [dict get $ref_pins($name) $pin] 1]] $flop]
      [$flop findITerm $pin] connect $reset_net
      lappend touched_nets $reset_net
    }
  }
  set enable_net [net_with_room $scan_enable $flop]
  [$flop findITerm SCE] connect $enable_net
  lappend touched_nets $enable_net

  # Stitch the flop into the chain behind the nearest register of its clock, ahead of that one's successor
  set clock_root [canonical $leaf]
  lassign [$flop getLocation] x y
  set best {}
  foreach inst [[block] getInsts] {
    if {$inst eq $flop || [$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] eq "NULL" || [canonical [$clock_pin getNet]] ne $clock_root} {
      continue
    }
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $inst $iterm]
        }
      }
    }
  }
  if {$best eq {}} {
    error "eco: no scan chain of [$leaf getName]'s clock to take $name"
  }
  lassign $best distance previous successor
  set chain_net [[$previous findITerm Q] getNet]
  $successor disconnect
  $successor connect [[$flop findITerm Q] getNet]
  [$flop findITerm SCD] connect $chain_net
  lappend touched_nets $chain_net [[$flop findITerm Q] getNet]
  puts "eco: $name stitched into the scan chain between [$previous getName] and [[$successor getInst] getName]"
}
global_connect

# Legalize the new cells in free sites, with every other cell locked where it stands
proc place_new_cells {} {
  set statuses {}
  foreach inst [[block] getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement $::max_displacement
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}
place_new_cells

# Confine repair to the nets and cells of the edit
# Every other net and cell keeps its sign-off state, and only the edit's paths need new work.
proc confine_repair {} {
  set ::released {}
  set touched [dict create]
  foreach net $::touched_nets {
    dict set touched $net 1
  }
  foreach inst [[block] getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend ::released $inst
      }
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set touched [$iterm getNet] 1
        }
      }
    }
  }
  foreach net [[block] getNets] {
    if {![dict exists $touched $net] && ![$net isSpecial] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend ::released $net
    }
  }
}

proc release_repair {} {
  foreach object $::released {
    $object setDoNotTouch 0
  }
}

proc report_edit_timing {label} {
  foreach corner {slow fast} {
    puts [format "eco: %s, %s corner: setup %.3f ns, hold %.3f ns" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

# Repair limits and hold on the placed edit
# The layout's constraints leave scan_en free, so this covers the functional and the shift paths.
set cells_before [llength [[block] getInsts]]
confine_repair
estimate_parasitics -placement
report_edit_timing "placed edit"
repair_design
repair_timing -hold -hold_margin $hold_margin {*}[tool_options repair_timing_hold]
release_repair
place_new_cells
puts "eco: repair of the placed edit added [expr {[llength [[block] getInsts]] - $cells_before}] cells"

# Destroy the wires of every net whose pins changed, and route the edit
set route_options [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -output_drc $build_dir/reports/route_drc.rpt -verbose 1]

proc route_edit {} {
  set count 0
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins [pins_of $net]
    if {![info exists ::routed_pins($name)] || $::routed_pins($name) ne $pins} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set ::routed_pins($name) $pins
      incr count
    }
  }
  global_route -end_incremental
  detailed_route {*}$::route_options
  puts "eco: routed $count nets whose pins changed"
}
route_edit

# Check hold on the extracted wires, and repair and route again while the edit's paths miss
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
  read_corner_parasitics $build_dir/eco
  report_edit_timing "routed edit, round $round"
  global_route -start_incremental
  set cells_before [llength [[block] getInsts]]
  confine_repair
  repair_timing -hold -hold_margin $hold_margin {*}[tool_options repair_timing_hold]
  release_repair
  set added [expr {[llength [[block] getInsts]] - $cells_before}]
  puts "eco: hold repair on the routed edit, round $round, added $added cells"
  if {$added == 0} {
    global_route -end_incremental
    break
  }
  place_new_cells
  route_edit
}
if {$added > 0} {
  error "eco: hold repair still adds cells after $eco_repair_rounds rounds"
}

set antennas [check_antennas -report_file $build_dir/reports/antenna.rpt]
puts "eco: $antennas antenna violations after routing"

# Count what the edit changed, and refuse a moved or removed cell
set added {}
set resized {}
set moved {}
set removed {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added "$name [[$inst getMaster] getName]"
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized "$name $master [[$inst getMaster] getName]"
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved $name
  }
}
dict for {name value} $start_cells {
  if {[[block] findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
set unloaded {}
foreach iterm $dead_candidates {
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] == 0 && [[$iterm getNet] getBTerms] eq ""} {
    lappend unloaded [[$iterm getInst] getName]
  }
}
set report [open $build_dir/reports/eco.txt w]
puts $report "cells added [llength $added]"
foreach line $added {
  puts $report "  $line"
}
puts $report "cells resized [llength $resized]"
foreach line $resized {
  puts $report "  $line"
}
puts $report "cells moved [llength $moved]"
puts $report "cells removed [llength $removed]"
puts $report "cells left without load [llength [lsort -unique $unloaded]]"
foreach line [lsort -unique $unloaded] {
  puts $report "  $line"
}
close $report
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved, [llength $removed] removed,\
 [llength [lsort -unique $unloaded]] left without load (list in $build_dir/reports/eco.txt)"
if {[llength $moved] > 0 || [llength $removed] > 0} {
  error "eco: the edit moved or removed placed cells: [lrange [concat $moved $removed] 0 20]"
}

save_stage route
read_corner_parasitics $build_dir/route
report_corner_timing "after the ECO"
