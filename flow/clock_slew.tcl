# Clock tree slew repair

# Read a pin's worst slew, rising or falling, at one corner
proc slew_at {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 4 $pin]
  set values {}
  foreach {- rise fall} [regexp -all -inline -line {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)$} $text] {
    lappend values $rise $fall
  }
  if {[llength $values] == 0} {
    error "clock slew: no slew at [get_full_name $pin]"
  }
  return [tcl::mathfunc::max {*}$values]
}

# List the tree's input pins over the target at the slow corner, net by net
proc clock_pins_over {target} {
  set over [dict create]
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set slew [slew_at [get_pins $name] slow]
      if {$slew > $target} {
        dict lappend over [$net getName] [list $name $slew]
      }
    }
  }
  return $over
}

# Read the routed wires as OpenROAD's extractor reads them, at each corner
# The layout tool's own extraction gives a long clock wire about half the resistance that sign-off reads, so a leaf
# buffer 250 um from its driver showed 0.121 ns of slew here and 0.154 ns at sign-off.
proc read_open_parasitics {stem} {
  write_def $stem.def
  set tool [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  set ::env(EXTRACT_DEF) $stem.def
  set ::env(EXTRACT_SPEF) $stem.nom.spef
  exec $tool -no_splash -exit -threads [ord::thread_count] [file join $::flow_dir open_extract.tcl] >$stem.log 2>@1
  set in [open $stem.nom.spef]
  set nominal [read $in]
  close $in
  foreach {corner scale} $::rc_spread {
    if {[regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled] != 1} {
      error "clock slew: no capacitance unit of 1 PF in $stem.nom.spef"
    }
    set out [open $stem.$corner.spef w]
    puts -nonewline $out $scaled
    close $out
    read_spef -corner $corner $stem.$corner.spef
  }
}

# Find the pins over the target on the routed wires
read_open_parasitics $build_dir/clock_slew
set clock_slew_edits {}
set over [clock_pins_over $clock_slew_target]
puts [format "clock slew: %d tree pins over %.3f ns at the slow corner on the routed wires" \
  [llength [concat {*}[dict values $over]]] $clock_slew_target]

# Mend each net: a larger driver where the kit has one, else a buffer ahead of the far loads
# Only the tree's buffers are resized, so that no clock gate or port changes.
dict for {net_name pins} $over {
  set net [[block] findNet $net_name]
  set driver {}
  set driver_iterm {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set driver_iterm $iterm
    }
  }
  foreach item $pins {
    puts [format "clock slew: %.3f ns at %s on %s" [lindex $item 1] [lindex $item 0] $net_name]
  }
  set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
  set step [lsearch -exact $clock_slew_buffers $master]
  if {$step >= 0 && $step < [llength $clock_slew_buffers] - 1} {
    set larger [lindex $clock_slew_buffers [expr {$step + 1}]]
    replace_cell [$driver getName] $larger
    lappend clock_slew_edits [$driver getName]
    puts "clock slew: [$driver getName] from $master to $larger"
    continue
  }

  # Buffer the far loads halfway along the wire from the driver to their centre, or at their centre on a port's net
  set x 0
  set y 0
  set load_pins {}
  foreach item $pins {
    set name [lindex $item 0]
    set iterm [[block] findITerm $name]
    lassign [$iterm getAvgXY] - load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
    lappend load_pins [get_pins $name]
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  if {$driver_iterm ne ""} {
    lassign [$driver_iterm getAvgXY] - driver_x driver_y
    set x [expr {($x + $driver_x) / 2}]
    set y [expr {($y + $driver_y) / 2}]
  }
  set location [list [microns $x] [microns $y]]
  set buffer [insert_buffer -buffer_cell [lindex $clock_slew_buffers end] -load_pins $load_pins \
    -buffer_name clock_slew -net_name clock_slew -location $location]
  lappend clock_slew_edits [get_full_name $buffer]
  puts "clock slew: [get_full_name $buffer] ahead of [llength $load_pins] loads of $net_name at $location"
}
if {[llength $clock_slew_edits]} {
  set_dont_touch [get_cells $clock_slew_edits]
}
puts "clock slew: [llength $clock_slew_edits] clock tree cells resized or added"
