# Metal-only ECO: new connections of spare cells

source [file join [file dirname [info script]] setup.tcl]
read_physical_libraries
read_def $env(METAL_ECO_BASE)
set definition $env(METAL_ECO_DEFINITION)
set held_layers $metal_eco_held_layers
puts "metal_eco: $env(METAL_ECO_BASE) with $definition"

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Index the cells and nets by their plain names
array set cell_by_name {}
foreach inst [[block] getInsts] {
  set cell_by_name([plain [$inst getName]]) $inst
}
array set net_by_name {}
foreach net [[block] getNets] {
  set net_by_name([plain [$net getName]]) $net
}

# Read the definition into a list of cell, pin and net
set edits {}
set spares_used {}
set in [open $definition]
set line_number 0
foreach line [split [read $in] "\n"] {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set kind [lindex $words 0]
  set cell [lindex $words 1]
  set pairs [lrange $words 2 end]
  if {$kind ni {use move} || [llength $pairs] == 0 || [llength $pairs] % 2} {
    error "metal_eco: line $line_number of $definition is neither 'use SPARE PIN NET ...' nor 'move CELL PIN NET'"
  }
  if {$kind eq "use" && ![regexp {^spare_[0-9]+_} $cell]} {
    error "metal_eco: line $line_number uses $cell, which is not a spare"
  }
  if {$kind eq "move" && ([regexp {^spare_[0-9]+_} $cell] || [llength $pairs] != 2)} {
    error "metal_eco: line $line_number moves a pin of a spare or more than one pin"
  }
  if {![info exists cell_by_name($cell)]} {
    error "metal_eco: line $line_number names $cell, which the base does not hold"
  }
  if {$kind eq "use"} {
    lappend spares_used $cell
  }
  foreach {pin net_name} $pairs {
    set iterm [$cell_by_name($cell) findITerm $pin]
    if {$iterm eq "NULL"} {
      error "metal_eco: line $line_number names pin $pin, which $cell lacks"
    }
    lappend edits [list $cell $pin $net_name]
  }
}
close $in
puts "metal_eco: [llength $spares_used] spares and [llength $edits] pins in the definition"

# Collect the nets whose connections change: each pin's old net and its new one
set changed {}
set new_nets {}
foreach edit $edits {
  lassign $edit cell pin net_name
  set iterm [$cell_by_name($cell) findITerm $pin]
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "" : [plain [$old getName]]}]
  if {$old_name eq $net_name} {
    continue
  }
  if {$old_name ne ""} {
    lappend changed $old_name
  }
  if {[info exists net_by_name($net_name)]} {
    lappend changed $net_name
  } elseif {![string match eco_* $net_name]} {
    error "metal_eco: $cell/$pin takes $net_name, which is neither a net of the base nor a new eco_ net"
  } else {
    lappend new_nets $net_name
  }
}
set changed [lsort -unique $changed]
set new_nets [lsort -unique $new_nets]

# Name the layers of a net's wire, vias by their cut and metal layers
proc wire_layers {wire} {
  set layers {}
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# Refuse a net whose wire reaches a held layer, before anything changes
# Its whole wire is lost when its pins change, so routing it again would change that layer's mask. A long path
# must be tapped at a repeater instead.
set refused {}
foreach name $changed {
  set wire [$net_by_name($name) getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set held {}
  foreach layer [wire_layers $wire] {
    if {$layer in $held_layers} {
      lappend held $layer
    }
  }
  if {[llength $held]} {
    lappend refused "$name ([join $held {, }])"
  }
}
if {[llength $refused]} {
  foreach item $refused {
    puts "metal_eco: refused, the base routes $item"
  }
  error "metal_eco: [llength $refused] nets to change have wires on [join $held_layers {, }]"
}
puts "metal_eco: none of the [llength $changed] nets to change has a wire on [join $held_layers {, }]"

# Make the new nets and move each pin
foreach name $new_nets {
  set net_by_name($name) [odb::dbNet_create [block] $name]
}
foreach edit $edits {
  lassign $edit cell pin net_name
  set iterm [$cell_by_name($cell) findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net_by_name($net_name)
}

# Drop the wires of every changed net
# A tie net that the used spares leave without a load keeps its tie cell, which then drives nothing, as the unused
# spares' outputs do.
set unloaded 0
set routed {}
foreach name [concat $changed $new_nets] {
  set net $net_by_name($name)
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    set pins [$net getITerms]
    if {[llength $pins] != 1 || ![string match sg13g2_tie* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
      error "metal_eco: $name is left with [llength $pins] pins and no tie cell"
    }
    incr unloaded
    continue
  }
  lappend routed $name
}
puts "metal_eco: [llength $new_nets] new nets, [llength $changed] nets of the base changed, $unloaded tie nets left without a load"

# Check that every used spare and changed net has one driver
foreach name $routed {
  set drivers 0
  foreach iterm [$net_by_name($name) getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "metal_eco: $name has $drivers drivers"
  }
}

# Write the connected layout, the nets to route and the spares used
write_def $build_dir/metal_eco.def
file mkdir $build_dir/reports
set out [open $build_dir/reports/eco.txt w]
puts $out "spares used [llength $spares_used]"
foreach name $spares_used {
  puts $out "  $name [[$cell_by_name($name) getMaster] getName]"
}
puts $out "nets routed [llength $routed]"
foreach name $routed {
  puts $out "  $name"
}
close $out
set out [open $build_dir/metal_eco_nets.txt w]
puts $out [join $routed "\n"]
close $out
puts "metal_eco: [llength $routed] nets to route, listed in $build_dir/metal_eco_nets.txt"
