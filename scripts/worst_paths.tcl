# Worst paths of the final layout

# Take the mode, corner, check and layout from the environment
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set mode $env(WORST_MODE)
set corner $env(WORST_CORNER)
set check $env(WORST_CHECK)
set final_dir $env(WORST_DIR)
set count 5

# Load one corner's libraries and the routed layout with its parasitics
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $final_dir/$top_module.def
read_spef $final_dir/$top_module.$corner.spef
set clock_tree_built 1
unset -nocomplain env(SCAN_EN_FREE)
read_sdc $env(WORST_SDC)
set_propagated_clock [all_clocks]

# Report the worst path to each of the worst endpoints, or to the endpoints that WORST_TO names from the
# startpoints that WORST_FROM names
set delay [expr {$check eq "setup" ? "max" : "min"}]
set targets {}
foreach {variable option} {WORST_FROM -from WORST_TO -to} {
  if {![info exists env($variable)]} {
    continue
  }
  set found {}
  foreach pattern $env($variable) {
    set objects [concat [get_pins -quiet $pattern] [get_ports -quiet $pattern]]
    if {[llength $objects] == 0} {
      error "worst: $pattern names no pin or port"
    }
    lappend found {*}$objects
  }
  lappend targets $option $found
}
tee -quiet -variable text [list report_checks -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
  -sort_by_slack -fields {input_pin} -digits 3 {*}$targets]
set text [string map {\r {}} $text]

# Split the report into paths and sum each path's delays by kind
set paths {}
foreach block [regexp -all -inline {Startpoint:.*?slack \((?:MET|VIOLATED)\)} $text] {
  regexp {Startpoint: (\S+)} $block -> start
  regexp {Endpoint: (\S+)} $block -> end
  regexp {(-?[0-9.]+)\s+slack} $block -> slack
  set arrival_part [string range $block 0 [string first "data arrival time" $block]]
  set wire 0.0
  set logic 0.0
  set launch 0.0
  set launch_macro 0
  set state before
  foreach line [split $arrival_part "\n"] {
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)} $line -> increment time pin]} {
      continue
    }
    if {$state eq "before"} {
      # The launch starts at the start port, or at the start instance's clock pin
      if {$pin eq $start} {
        set launch $increment
        set state data
      } elseif {[string first "$start/" $pin] == 0} {
        set state launch
      }
      continue
    }
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      continue
    }
    if {$state eq "launch"} {
      set launch $increment
      set launch_macro [string match RM_IHPSG13_* [get_property [get_cells -of_objects $object] ref_name]]
      set state data
    } elseif {[get_property $object direction] eq "input"} {
      set wire [expr {$wire + $increment}]
    } else {
      set logic [expr {$logic + $increment}]
    }
  }
  if {$state ne "data"} {
    error "worst: no launch found on the path from $start to $end"
  }
  if {$launch_macro} {
    set kind "memory read"
  } elseif {$logic + $wire < 0.05} {
    set kind "launch only"
  } elseif {$wire > $logic} {
    set kind "wire"
  } else {
    set kind "logic"
  }
  lappend paths [list $slack $start $end $launch $logic $wire $kind]
}
if {![llength $paths]} {
  error "worst: no path in the $mode $check report at the $corner corner"
}

# Keep the worst endpoints of all path groups
set paths [lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]]
foreach path $paths {
  lassign $path slack start end launch logic wire kind
  puts [format "worst: %-5s %-4s %-5s %7.3f  launch %.3f logic %.3f wire %.3f  %-11s %s -> %s" $mode $corner $check \
    $slack $launch $logic $wire $kind $start $end]
}
