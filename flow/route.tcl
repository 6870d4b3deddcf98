# Routing

source [file join [file dirname [info script]] setup.tcl]
set clock_tree_built 1
load_stage cts
file mkdir $build_dir/reports

# Report the overflow of the last global route
proc report_overflow {log label} {
  set overflow 0
  regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow
  puts "route: $label, overflow $overflow"
  return $overflow
}

# Route globally on the signal layers
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
tee -variable route_log [list global_route -allow_congestion -verbose \
  -congestion_report_file $build_dir/reports/congestion.rpt]
report_overflow $route_log "global route"
estimate_parasitics -global_routing
report_corner_timing "after global route"

# Repair the limits that the routes break, then timing
# An unconditional repair here splits hundreds of nets that meet their limits, and their buffers crowd the
# tracker's edges.
tee -variable limit_report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[regexp {VIOLATED} $limit_report]} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
return_to_west_strip
check_placement -verbose

# Boxes of the gcells that the last global route overfilled
proc overflow_boxes {report} {
  set boxes {}
  set in [open $report]
  foreach line [split [read $in] "\n"] {
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $in
  return $boxes
}

# Keep a thinning area off the bit slices, whose boxes are sized for their registers at full density
# Of the area left beside a slice, the largest piece is kept.
proc outside_slices {area} {
  foreach region [[block] getRegions] {
    if {![string match slice_* [$region getName]]} {
      continue
    }
    foreach box [$region getBoundaries] {
      lassign $area x0 y0 x1 y1
      set sx0 [microns [$box xMin]]
      set sy0 [microns [$box yMin]]
      set sx1 [microns [$box xMax]]
      set sy1 [microns [$box yMax]]
      if {$sx0 >= $x1 || $sx1 <= $x0 || $sy0 >= $y1 || $sy1 <= $y0} {
        continue
      }
      set best {}
      set best_area 0
      foreach piece [list [list $x0 $y0 $sx0 $y1] [list $sx1 $y0 $x1 $y1] [list $x0 $y0 $x1 $sy0] [list $x0 $sy1 $x1 $y1]] {
        lassign $piece px0 py0 px1 py1
        set piece_area [expr {($px1 - $px0) * ($py1 - $py0)}]
        if {$px1 > $px0 && $py1 > $py0 && $piece_area > $best_area} {
          set best $piece
          set best_area $piece_area
        }
      }
      if {![llength $best]} {
        return {}
      }
      set area $best
    }
  }
  return $area
}

# Route the repaired placement globally afresh, and thin out the cells around any gcell that still overflows
# A full route takes seconds here. A gcell or two may end a track over, where the local nets of the cells
# beside it are the part of the demand that placement can move.
set core [[block] getCoreArea]
for {set round 1} {1} {incr round} {
  set report $build_dir/reports/congestion_repaired.rpt
  tee -variable route_log [list global_route -allow_congestion -verbose -congestion_report_file $report]
  set overflow [report_overflow $route_log "global route after repair, round $round"]
  if {$overflow == 0 || $round > $spread_rounds} {
    break
  }
  set guides {}
  foreach box [overflow_boxes $report] {
    lassign $box x0 y0 x1 y1
    puts "route: thinning the cells around the gcell at ($x0, $y0)"
    set area [list \
      [expr {max($x0 - $spread_margin, [microns [$core xMin]])}] [expr {max($y0 - $spread_margin, [microns [$core yMin]])}] \
      [expr {min($x1 + $spread_margin, [microns [$core xMax]])}] [expr {min($y1 + $spread_margin, [microns [$core yMax]])}]]
    set area [outside_slices $area]
    if {[llength $area]} {
      lappend guides [create_blockage -max_density $spread_density -region $area]
    }
  }
  detailed_placement
  foreach guide $guides {
    odb::dbBlockage_destroy $guide
  }
  check_placement -verbose
}
if {$overflow > $route_overflow_allowed} {
  error "route: global routing overflows before detailed routing"
} elseif {$overflow > 0} {
  puts "route: $overflow gcells still over after the last round, within the $route_overflow_allowed that the settings allow"
}
estimate_parasitics -global_routing
report_corner_timing "after global route repair"

# Protect the gates of long nets with diodes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# Route in detail on the signal layers alone
set route_options [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -output_drc $build_dir/reports/route_drc.rpt -verbose 1]
detailed_route {*}$route_options
read_corner_parasitics $build_dir/route
report_corner_timing "after detailed route"

# Restore the hold margin that the routed wires have eaten into, and route the new buffers
# Where the settings ask for it, clock tree pins over the slow corner's slew target are mended first, on the routed
# wires, since the tree builder's wire estimate lies below the slow corner's extracted capacitance.
global_route -start_incremental
if {$clock_slew_repair} {
  source [file join $flow_dir clock_slew.tcl]
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
return_to_west_strip
check_placement -verbose
global_route -end_incremental
detailed_route {*}$route_options
set antennas [check_antennas -report_file $build_dir/reports/antenna.rpt]
puts "route: $antennas antenna violations after detailed routing"

# Save the database before extraction, which drops the router's patches, then time it
save_stage route
read_corner_parasitics $build_dir/route
report_corner_timing "after hold repair on the routed wires"

# Count the clock tree pins still over the slew target on the final wires
if {$clock_slew_repair} {
  read_open_parasitics $build_dir/clock_slew_routed
  set over [clock_pins_over $clock_slew_target]
  puts [format "clock slew: %d tree pins over %.3f ns at the slow corner after the repair" \
    [llength [concat {*}[dict values $over]]] $clock_slew_target]
  dict for {net_name pins} $over {
    foreach item $pins {
      puts [format "clock slew: %.3f ns at %s on %s" [lindex $item 1] [lindex $item 0] $net_name]
    }
  }
}
