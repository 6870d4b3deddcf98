# Layout session setup

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

# Load the tool's own hooks, if the make include names them
if {[info exists env(FLOW_HOOKS)] && $env(FLOW_HOOKS) ne ""} {
  source $env(FLOW_HOOKS)
}

proc run_hook {name} {
  if {[llength [info commands ::hook_$name]]} {
    ::hook_$name
  }
}

# Take the options that the tool's hooks add to a command
proc tool_options {command} {
  if {[llength [info commands ::options_$command]]} {
    return [::options_$command]
  }
  return {}
}

proc read_physical_libraries {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
}

# Copy a memory view with its output load limit in the library's own unit
# The views give 6.4e-14 in picofarads for the 64 fF that the datasheet means, which no wire meets. Sessions that
# run side by side share the copy, so each writes its own file and renames it into place.
proc memory_view {lib} {
  set copy $::build_dir/views/[file tail $lib]
  file mkdir [file dirname $copy]
  set in [open $lib]
  set text [read $in]
  close $in
  set temporary $copy.[pid]
  set out [open $temporary w]
  puts -nonewline $out [string map {{max_capacitance  : "6.4e-14"} {max_capacitance  : "0.064"}} $text]
  close $out
  file rename -force $temporary $copy
  return $copy
}

proc read_timing_libraries {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [set ::${corner}_libs] {
      if {[string match *RM_IHPSG13_* [file tail $lib]]} {
        set lib [memory_view $lib]
      }
      read_liberty -corner $corner $lib
    }
  }
}

# Read the constraints, counting those that match nothing
proc read_constraints {} {
  tee -variable sdc_log [list read_sdc $::sdc_file]
  set ::sdc_unmatched [regexp -all -line {not found|does nothing} $sdc_log]
  if {$::sdc_unmatched > 0} {
    puts "setup: $::sdc_unmatched constraints match nothing"
  }
  source $::rc_file
  set_dont_use $::dont_use_cells
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Open the database of an earlier stage
proc load_stage {stage} {
  read_timing_libraries
  read_db $::build_dir/$stage.odb
  read_constraints
}

proc save_stage {stage {with_def 0}} {
  file mkdir $::build_dir
  write_db $::build_dir/$stage.odb
  if {$with_def} {
    write_def $::build_dir/$stage.def
  }
  puts "setup: saved $::build_dir/$stage.odb"
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {$dbu / double([[block] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Move the cells that a configuration keeps in the west strip back to its edge, wherever placement left them in the
# channel
# The legalizer then finds each one a site inside the strip, since the channel's mouth is kept clear.
proc keep_in_west_strip {} {
  if {$::strip_cell_pattern eq ""} {
    return
  }
  uplevel #0 [list source $::build_dir/floorplan_regions.tcl]
  set strip_edge [dbu [lindex $::plan_region(west) 2]]
  set east_edge [dbu [lindex $::plan_region(east) 0]]
  set moved 0
  foreach inst [[block] getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] ||
        ![regexp $::strip_cell_pattern [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $strip_edge && [$box xMin] < $east_edge} {
      $inst setLocation [expr {$strip_edge - [$box getDX]}] [$box yMin]
      incr moved
    }
  }
  puts "placement: $moved cells moved back inside the west strip"
}

# Move the cells that a configuration keeps in the west strip, and that a later legalization put in the channel, to
# the nearest free sites inside the strip
# Where the strip's edge rows are full, the legalizer takes the first free site past the channel's keep-out.
proc return_to_west_strip {} {
  if {$::strip_cell_pattern eq "" || $::strip_return_reach <= 0} {
    return 0
  }
  uplevel #0 [list source $::build_dir/floorplan_regions.tcl]
  set strip_edge [dbu [lindex $::plan_region(west) 2]]
  set channel_edge [dbu [lindex $::plan_region(channel) 0]]
  set east_edge [dbu [lindex $::plan_region(east) 0]]
  set reach [dbu $::strip_return_reach]
  set strays {}
  set taken {}
  foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] <= $strip_edge - 2 * $reach || [$box xMin] >= $east_edge} {
      continue
    }
    if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock] && [$box xMax] > $channel_edge &&
        [regexp $::strip_cell_pattern [string map {\\ {}} [$inst getName]]]} {
      lappend strays $inst
    } else {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $strays]} {
    return 0
  }
  foreach region [[block] getRegions] {
    foreach box [$region getBoundaries] {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [[block] getBlockages] {
    if {[$blockage getMaxDensity] == 0} {
      set box [$blockage getBBox]
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set site [dbu $::site_width]
  set returned 0
  foreach inst $strays {
    set box [$inst getBBox]
    set width [$box getDX]
    set best ""
    set best_cost 1e18
    foreach row [[block] getRows] {
      set row_box [$row getBBox]
      set dy [expr {abs([$row_box yMin] - [$box yMin])}]
      if {$dy > $reach || $dy >= $best_cost || [$row_box xMin] >= $strip_edge} {
        continue
      }
      set hits {}
      foreach other $taken {
        lassign $other x0 y0 x1 y1
        if {$y0 < [$row_box yMax] && $y1 > [$row_box yMin] && $x1 > $strip_edge - $reach - $width} {
          lappend hits [list $x0 $x1]
        }
      }
      set hits [lsort -integer -index 0 $hits]
      # Walk west from the strip's edge to the first gap that takes the cell
      set x [expr {min($strip_edge, [$row_box xMax]) - $width}]
      set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
      while {$x >= max([$row_box xMin], $strip_edge - $reach - $width)} {
        set clash ""
        foreach hit $hits {
          lassign $hit x0 x1
          if {$x0 < $x + $width && $x1 > $x} {
            set clash $x0
            break
          }
        }
        if {$clash eq ""} {
          break
        }
        set x [expr {[$row_box xMin] + (($clash - $width - [$row_box xMin]) / $site) * $site}]
      }
      if {$x < max([$row_box xMin], $strip_edge - $reach - $width)} {
        continue
      }
      set cost [expr {$dy + ($strip_edge - $x - $width)}]
      if {$cost < $best_cost} {
        set best [list $row $x]
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      puts "placement: no free site within [microns $reach] um of the strip's edge for [$inst getName], left in the channel"
      continue
    }
    lassign $best row x
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    lappend taken [list $x [[$row getBBox] yMin] [expr {$x + $width}] [expr {[[$row getBBox] yMin] + [$box getDY]}]]
    incr returned
  }
  puts "placement: $returned cells returned from the channel to free sites in the west strip"
  return $returned
}

# Report setup slack, which the slow corner sets
proc report_placed_timing {label} {
  estimate_parasitics -placement
  puts "timing: $label"
  report_worst_slack -max
  report_tns -max
  report_checks -path_delay max -corner slow -group_path_count 5 -format end
}

# Report worst and total slack of setup and hold at each corner
proc report_corner_timing {label} {
  foreach corner {slow fast} {
    puts [format "timing: %s, %s corner: setup %.3f ns (total %.2f), hold %.3f ns (total %.2f)" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# Report the mean arrival of each clock at its registers, and its spread
proc report_clock_tree_figures {} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    foreach clock {clk axi_clk} {
      set arrivals [dict get [::clock_arrival::sinks $clock] $corner]
      set values [dict values $arrivals]
      puts [format "clock: %s at the %s corner: %d registers, mean arrival %.3f ns, from %.3f to %.3f ns" \
        $clock $corner [llength $values] [::clock_arrival::mean $arrivals] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
}

# Extract the routed wires and give each corner its own parasitics
# The slow and fast corners take the nominal capacitance up and down by the spread of the kit's rule sets.
proc read_corner_parasitics {stem} {
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $stem.nom.spef
  set in [open $stem.nom.spef]
  set nominal [read $in]
  close $in
  foreach {corner scale} $::rc_spread {
    set out [open $stem.$corner.spef w]
    puts -nonewline $out [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF"]
    close $out
    read_spef -corner $corner $stem.$corner.spef
  }
}
