# Metal-only ECO: routing the changed nets alone

source [file join [file dirname [info script]] setup.tcl]
read_physical_libraries
read_def $build_dir/metal_eco.def
file mkdir $build_dir/reports

# Read the nets to route
set in [open $build_dir/metal_eco_nets.txt]
set to_route [split [string trim [read $in]] "\n"]
close $in
array set routed_net {}
foreach name $to_route {
  set routed_net($name) 1
}
array set net_by_name {}
foreach net [[block] getNets] {
  set net_by_name([string map {\\ {}} [$net getName]]) $net
}

# Hold every other net's wiring as special wiring, so that the router moves none of it
# A via becomes its own special via at the same origin, and a segment a special box of the same rectangle.
set held 0
set shapes 0
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [[block] getNets] {
  if {[info exists routed_net([string map {\\ {}} [$net getName]])]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal_route: $held nets held as special wiring ($shapes shapes), [llength $to_route] nets to route"

# Route the changed nets below the held layers
set_routing_layers -signal $metal_eco_layers -clock $metal_eco_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
tee -variable route_log [list global_route -verbose]
set bottom [lindex [split $metal_eco_layers -] 0]
set top [lindex [split $metal_eco_layers -] 1]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $build_dir/reports/metal_route_drc.rpt -verbose 1

# Report each routed net's layers and length
set total 0.0
foreach name $to_route {
  set net $net_by_name($name)
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "metal_route: $name has no wire after routing"
  }
  set layers {}
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  set length [microns [$wire getLength]]
  set total [expr {$total + $length}]
  puts [format "metal_route: %-48s %8.1f um on %s" $name $length [join [lsort -unique $layers] " "]]
}
puts [format "metal_route: %d nets routed, %.0f um of wire" [llength $to_route] $total]

# Write the routed nets for the splice, without the held wiring, which the connected layout keeps as it was
# Some held boxes are router patches of odd width, which special wiring in DEF cannot carry.
foreach net [[block] getNets] {
  if {![info exists routed_net([string map {\\ {}} [$net getName]])]} {
    foreach special [$net getSWires] {
      if {[[$special getNet] getSigType] ni {POWER GROUND}} {
        odb::dbSWire_destroy $special
      }
    }
  }
}
write_def $build_dir/metal_route.def
