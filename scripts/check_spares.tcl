# Spare cell report

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $env(SPARE_DEF)
puts "spares: reading $env(SPARE_DEF)"
source $env(SPARE_REGIONS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed 0

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc verdict {name passed detail} {
  puts [format "spares: %-12s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} {
    incr ::failed
  }
}

# Read the connections that an ECO gives its spares, where it names a definition file
# Each line "use SPARE PIN NET ..." names a spare and every one of its signal pins with its new net.
set used [dict create]
if {[info exists env(SPARE_DEFINITION)] && $env(SPARE_DEFINITION) ne ""} {
  set in [open $env(SPARE_DEFINITION)]
  foreach line [split [read $in] "\n"] {
    if {[lindex $line 0] eq "use"} {
      dict set used [lindex $line 1] [lrange $line 2 end]
    }
  }
  close $in
  puts "spares: [dict size $used] spares used by $env(SPARE_DEFINITION)"
}

# Sort the cells into spares and logic
set spares {}
set logic {}
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^spare_[0-9]+_} [plain_name $inst]]} {
    lappend spares $inst
    set spare_area [expr {$spare_area + $area}]
  } else {
    lappend logic $inst
  }
}

# Name the region that holds a point
proc region_of {x y} {
  foreach name {channel east axi pixel tracker west} {
    lassign $::plan_region($name) x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return [expr {$name in {axi pixel tracker} ? "west" : $name}]
    }
  }
  return outside
}

# A spare's kind is its cell, and a flop's kind its clock as well
proc spare_kind {inst} {
  set kind [regsub {^sg13g2_} [[$inst getMaster] getName] ""]
  if {[regexp {_axi_flop_[0-9]+$} [plain_name $inst]]} {
    return "$kind axi_clk"
  } elseif {[regexp {_flop$} [plain_name $inst]]} {
    return "$kind clk"
  }
  return $kind
}

# Trace a net back through the clock tree's buffers and gates to its port
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

proc loads_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

# Hold each spare to its rule: a used one wired as its ECO says, an unused gate tied with its output open,
# an unused flop tied low on its clock
array set count {}
array set by_region {}
set problems {}
set used_seen 0
foreach inst $spares {
  set name [plain_name $inst]
  set kind [spare_kind $inst]
  lassign [centre $inst] x y
  incr count($kind)
  incr by_region($kind,[region_of $x $y])
  set master [[$inst getMaster] getName]
  if {[dict exists $used $name]} {
    incr used_seen
    foreach {pin net_name} [dict get $used $name] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        lappend problems "$name has no pin $pin"
        continue
      }
      set net [$iterm getNet]
      set actual [expr {$net eq "NULL" ? "none" : [plain_name $net]}]
      if {$actual ne $net_name} {
        lappend problems "$name/$pin is on $actual, the ECO gives $net_name"
      }
    }
    continue
  }
  if {[string match sg13g2_tie* $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {[llength $kind] == 2} {
        continue
      }
      if {[loads_of $iterm] > 0} {
        lappend problems "unused $name/$pin drives [loads_of $iterm] pins"
      }
    } elseif {[$iterm isInputSignal]} {
      if {[llength $kind] == 2 && $pin ne "D"} {
        continue
      }
      if {![tied $iterm]} {
        lappend problems "unused $name/$pin is not tied"
      }
    }
  }
  if {[llength $kind] == 2} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ne [lindex $kind 1]} {
      lappend problems "$name is clocked from '$root', not [lindex $kind 1]"
    }
  }
}
if {$used_seen != [dict size $used]} {
  lappend problems "[expr {[dict size $used] - $used_seen}] spares that the ECO uses are missing"
}

# Print the spares by kind and region
set kinds [lsort [array names count]]
puts [format "spares: %-22s %6s %6s %6s %6s" kind total west channel east]
foreach kind $kinds {
  set row {}
  foreach region {west channel east} {
    lappend row [expr {[info exists by_region($kind,$region)] ? $by_region($kind,$region) : 0}]
  }
  puts [format "spares: %-22s %6d %6d %6d %6d" $kind $count($kind) {*}$row]
}
puts [format "spares: %d spare cells, %.0f um2, %.2f%% of the %.0f um2 of cells" [llength $spares] $spare_area \
  [expr {100 * $spare_area / $cell_area}] $cell_area]

# Hold each kind to the plan's count
set shortfalls {}
set clusters $spare_cluster_minimum
foreach {master number} $spare_gate_cells {
  set kind [regsub {^sg13g2_} $master ""]
  set least [expr {$number * $clusters}]
  foreach {axi_master axi_number} $spare_axi_gate_cells {
    if {$axi_master eq $master} {
      incr least [expr {$axi_number * $spare_axi_cluster_minimum}]
    }
  }
  set have [expr {[info exists count($kind)] ? $count($kind) : 0}]
  if {$have < $least} {
    lappend shortfalls "$kind $have of $least"
  }
}
set flop_kind [regsub {^sg13g2_} $spare_flop_cell ""]
foreach {clock least} [list clk $clusters axi_clk [expr {$spare_axi_flops * $spare_axi_cluster_minimum}]] {
  set have [expr {[info exists count($flop_kind\ $clock)] ? $count($flop_kind\ $clock) : 0}]
  if {$have < $least} {
    lappend shortfalls "$flop_kind on $clock $have of $least"
  }
}
verdict counts [expr {[llength $shortfalls] == 0}] [expr {[llength $shortfalls] ? [join $shortfalls {; }] :
  "every kind at or above the plan's $clusters clusters and $spare_axi_cluster_minimum over the AXI slave"}]
verdict connections [expr {[llength $problems] == 0}] [expr {[llength $problems] ? "[llength $problems] faults: [join [lrange $problems 0 4] {; }]" :
  "unused spares tied with open outputs[expr {[dict size $used] ? ", [dict size $used] used spares as the ECO gives them" : ""}]"}]

# Measure the largest distance from a logic cell to the nearest spare of each kind
foreach kind $kinds {
  set places($kind) {}
}
foreach inst $spares {
  if {[dict exists $used [plain_name $inst]]} {
    continue
  }
  lappend places([spare_kind $inst]) [centre $inst]
}
proc farthest {cells points} {
  set worst 0.0
  set worst_cell ""
  foreach inst $cells {
    lassign [centre $inst] x y
    set best 1e12
    foreach point $points {
      lassign $point px py
      set distance [expr {hypot($x - $px, $y - $py)}]
      if {$distance < $best} {
        set best $distance
      }
    }
    if {$best > $worst} {
      set worst $best
      set worst_cell [plain_name $inst]
    }
  }
  return [list $worst $worst_cell]
}
foreach kind $kinds {
  if {[string match tie* $kind] || ![llength $places($kind)]} {
    continue
  }
  if {$kind ne "$flop_kind axi_clk"} {
    lassign [farthest $logic $places($kind)] distance cell
    puts [format "spares: %-22s farthest logic cell %.0f um away (%s)" $kind $distance $cell]
  }
}
set axi_registers {}
foreach inst $logic {
  if {[regexp $spare_axi_pattern [plain_name $inst]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    lappend axi_registers $inst
  }
}
if {[info exists places($flop_kind\ axi_clk)] && [llength $places($flop_kind\ axi_clk)]} {
  lassign [farthest $axi_registers $places($flop_kind\ axi_clk)] distance cell
  puts [format "spares: %-22s farthest of the AXI slave's %d registers %.0f um away (%s)" "$flop_kind axi_clk" \
    [llength $axi_registers] $distance $cell]
} else {
  verdict axi_flops 0 "no unused axi_clk spare flop"
}

if {$failed > 0} {
  puts "SPARES FAIL"
  exit 1
}
puts "SPARES PASS"
