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
# The views give 6.4e-14 in picofarads for the 64 fF that the datasheet means, which no wire meets.
proc memory_view {lib} {
  set copy $::build_dir/views/[file tail $lib]
  file mkdir [file dirname $copy]
  set in [open $lib]
  set text [read $in]
  close $in
  set out [open $copy w]
  puts -nonewline $out [string map {{max_capacitance  : "6.4e-14"} {max_capacitance  : "0.064"}} $text]
  close $out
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
