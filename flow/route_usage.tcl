# Global routing usage by region

source [file join [file dirname [info script]] setup.tcl]
set stage [expr {[info exists env(USAGE_STAGE)] ? $env(USAGE_STAGE) : "cts"}]
set clock_tree_built [expr {$stage ne "detail"}]
load_stage $stage
source $build_dir/floorplan_regions.tcl

# Route globally as the routing stage's first pass does
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
file mkdir $build_dir/reports
tee -variable route_log [list global_route -allow_congestion -verbose \
  -congestion_report_file $build_dir/reports/usage_congestion.rpt]
set overflow 0
regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow
puts "usage: first global route from $stage, overflow $overflow"

# Find the corridors beside the reference memories and the channel's east mouth
proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  error "usage: no memory matches $pattern"
}
lassign $plan_region(west) west_x0 west_y0 west_x1 west_y1
lassign $plan_region(channel) channel_x0 channel_y0 channel_x1 channel_y1
lassign $plan_region(east) east_x0 east_y0 east_x1 east_y1
set areas [list die [list 0 0 1e9 1e9] west $plan_region(west) tracker $plan_region(tracker)]
foreach {name pattern} {ref0 *u_ref0* ref1 *u_ref1*} {
  lassign [macro_box $pattern] x0 y0 x1 y1
  lappend areas over_$name [list $x0 $y0 $x1 $y1] corridor_$name [list $x1 $y0 $west_x1 $y1]
}
lappend areas channel $plan_region(channel)
lappend areas east_mouth [list [expr {$channel_x1 - 150.0}] [expr {$channel_y0 - 100.0}] $east_x1 [expr {$channel_y1 + 100.0}]]
lappend areas east $plan_region(east)

# Take the gcell grid and the signal layers
set grid [[ord::get_db_block] getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set block_box [[ord::get_db_block] getDieArea]
lappend grid_x [$block_box xMax]
lappend grid_y [$block_box yMax]
set layers {}
foreach name [split $signal_layers -] {
  lappend layers [[ord::get_db_tech] findLayer $name]
}
set first [[lindex $layers 0] getRoutingLevel]
set last [[lindex $layers 1] getRoutingLevel]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $first && [$layer getRoutingLevel] <= $last} {
    lappend layers $layer
  }
}

# Read each gcell's capacity and usage, by layer
proc read_usage {grid layers} {
  set values {}
  foreach layer $layers {
    set rows {}
    for {set i 0} {$i < [llength [$grid getGridX]]} {incr i} {
      set row {}
      for {set j 0} {$j < [llength [$grid getGridY]]} {incr j} {
        lappend row [list [$grid getCapacity $layer $i $j] [$grid getUsage $layer $i $j]]
      }
      lappend rows $row
    }
    lappend values $rows
  }
  return $values
}
set routed [read_usage $grid $layers]

# Route again with every net left out, so that the usage left is that of blockages and adjustments
global_route -allow_congestion -skip_large_fanout_nets 0
set blocked [read_usage $grid $layers]

# Sum the free tracks and the wires of the gcells whose centres lie in each region, by layer
puts [format "usage: %-14s %-7s %9s %9s %7s %6s %6s %6s" region layer tracks wires used max at90 over]
foreach {area box} $areas {
  lassign $box x0 y0 x1 y1
  set columns {}
  for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    set centre [microns [expr {([lindex $grid_x $i] + [lindex $grid_x $i+1]) / 2}]]
    if {$centre >= $x0 && $centre <= $x1} {
      lappend columns $i
    }
  }
  set rows {}
  for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    set centre [microns [expr {([lindex $grid_y $j] + [lindex $grid_y $j+1]) / 2}]]
    if {$centre >= $y0 && $centre <= $y1} {
      lappend rows $j
    }
  }
  foreach layer $layers full [lrange $routed 0 end] empty [lrange $blocked 0 end] {
    set tracks 0
    set wires 0
    set worst 0.0
    set near 0
    set over 0
    foreach i $columns {
      foreach j $rows {
        lassign [lindex $full $i $j] capacity usage
        set free [expr {$capacity - [lindex $empty $i $j 1]}]
        set used [expr {$usage - [lindex $empty $i $j 1]}]
        if {$free <= 0} {
          continue
        }
        set tracks [expr {$tracks + $free}]
        set wires [expr {$wires + $used}]
        set ratio [expr {double($used) / $free}]
        set worst [expr {max($worst, $ratio)}]
        if {$ratio >= 0.9} {
          incr near
        }
        if {$used > $free} {
          incr over
        }
      }
    }
    puts [format "usage: %-14s %-7s %9.0f %9.0f %6.1f%% %5.0f%% %6d %6d" $area [$layer getName] $tracks $wires \
      [expr {$tracks > 0 ? 100.0 * $wires / $tracks : 0.0}] [expr {100 * $worst}] $near $over]
  }
}
