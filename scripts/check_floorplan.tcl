# Floorplan and scan check

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $env(CHECK_DEF)
puts "check: reading $env(CHECK_DEF)"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failed 0

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc verdict {name passed detail} {
  puts [format "check %-22s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} {
    incr ::failed
  }
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$w > 0 && $h > 0 ? $w * $h : 0.0}]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Find the macros
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_llx core_lly core_urx core_ury
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
foreach inst $macros {
  set name [plain_name $inst]
  if {[regexp {u_bank([0-9]+)} $name -> index]} {
    set bank($index) $inst
  } elseif {[regexp {u_ref([0-9]+)} $name -> index]} {
    set ref($index) $inst
  }
}

# Check the macros' count, orientation and place
set problems {}
if {[lsort [array names bank]] ne {0 1 2 3} || [lsort [array names ref]] ne {0 1}} {
  lappend problems "expected u_bank0 to u_bank3 and u_ref0, u_ref1"
} else {
  foreach index {0 1} {
    set box [box_of $bank($index)]
    if {[$bank($index) getOrient] ne "R0"} {
      lappend problems "u_bank$index is [$bank($index) getOrient], not R0"
    }
    if {abs([lindex $box 3] - $core_ury) > 0.001} {
      lappend problems "u_bank$index is not flush with the north core edge"
    }
  }
  foreach index {2 3} {
    set box [box_of $bank($index)]
    if {[$bank($index) getOrient] ne "MX"} {
      lappend problems "u_bank$index is [$bank($index) getOrient], not MX"
    }
    if {abs([lindex $box 1] - $core_lly) > 0.001} {
      lappend problems "u_bank$index is not flush with the south core edge"
    }
  }
  if {[lindex [box_of $bank(0)] 0] != [lindex [box_of $bank(2)] 0] ||
      [lindex [box_of $bank(1)] 0] != [lindex [box_of $bank(3)] 0] ||
      [lindex [box_of $bank(0)] 2] > [lindex [box_of $bank(1)] 0]} {
    lappend problems "the banks do not form a 2x2 array with u_bank0 and u_bank2 to the west"
  }
  set upper [expr {[lindex [box_of $ref(0)] 1] > [lindex [box_of $ref(1)] 1] ? 0 : 1}]
  set lower [expr {1 - $upper}]
  if {[$ref($upper) getOrient] ne "R0" || [$ref($lower) getOrient] ne "MX"} {
    lappend problems "the references are not R0 above and MX below, facing each other"
  }
}
foreach inst $macros {
  lassign [$inst getLocation] x y
  set grid [$tech getManufacturingGrid]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend problems "[plain_name $inst] is not fixed"
  }
  if {$x % $grid || $y % $grid} {
    lappend problems "[plain_name $inst] is off the manufacturing grid"
  }
  foreach other $macros {
    if {[$inst getId] < [$other getId] && [overlap [box_of $inst] [box_of $other]] > 0} {
      lappend problems "[plain_name $inst] overlaps [plain_name $other]"
    }
  }
}
verdict macros [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems {; }] : "banks R0 north and MX south, references R0 over MX"}]
if {[lsort [array names bank]] ne {0 1 2 3} || [lsort [array names ref]] ne {0 1}} {
  puts "check: the macros are missing, so the other checks cannot run"
  exit 1
}

# Derive the plan's regions from the banks
set west_x [expr {min([lindex [box_of $bank(0)] 0], [lindex [box_of $bank(2)] 0])}]
set east_x [expr {max([lindex [box_of $bank(1)] 2], [lindex [box_of $bank(3)] 2])}]
set channel_lly [expr {max([lindex [box_of $bank(2)] 3], [lindex [box_of $bank(3)] 3])}]
set channel_ury [expr {min([lindex [box_of $bank(0)] 1], [lindex [box_of $bank(1)] 1])}]

# Take the side keep-out as the floorplan does, from the wide-metal and the well spacing
set spacing 0
foreach layer $macro_obstruction_layers {
  set spacing [expr {max($spacing, [um [[$tech findLayer $layer] getSpacing [expr {100 * $dbu}] [expr {100 * $dbu}]]])}]
}
set side [expr {ceil(max($spacing, $macro_well_spacing) / $site_width - 1e-6) * $site_width}]

# Size each macro's pin halo as the floorplan does, from the pins in the densest window
proc pin_halo {master} {
  set offsets {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set box [$mterm getBBox]
      lappend offsets [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  set offsets [lsort -real $offsets]
  set peak 0
  set first 0
  for {set last 0} {$last < [llength $offsets]} {incr last} {
    while {[lindex $offsets $last] - [lindex $offsets $first] > $::pin_escape_window} {
      incr first
    }
    set peak [expr {max($peak, $last - $first + 1)}]
  }
  set pitch [um [[$::tech findLayer $::pin_escape_layer] getPitchY]]
  return [expr {ceil($peak * $pitch / $::row_height - 1e-6) * $::row_height}]
}

set west_width [expr {$west_x - $core_llx}]
verdict west_strip [expr {$west_width >= $west_strip_minimum}] \
  [format "%.2f um wide, at least %.0f for the references" $west_width $west_strip_minimum]
set ref_problems {}
foreach index {0 1} {
  lassign [box_of $ref($index)] x0 y0 x1 y1
  if {$x0 < $core_llx || $x1 > $west_x - $side} {
    lappend ref_problems "u_ref$index is outside the west strip"
  }
}
verdict references_west [expr {[llength $ref_problems] == 0}] [expr {[llength $ref_problems] ? [join $ref_problems {; }] : "both inside the west strip"}]

# Check that no cell enters a macro, its side spacing or its pin halo
# The pin halo's box starts where the side spacing ends, so that the boxes never overlap and their areas add.
set keepouts {}
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set halo [pin_halo [$inst getMaster]]
  lappend keepouts [list [expr {$x0 - $side}] [expr {$y0 - $side}] [expr {$x1 + $side}] [expr {$y1 + $side}]]
  if {[$inst getOrient] in {R0 MY}} {
    lappend keepouts [list [expr {$x0 - $side}] [expr {$y0 - $halo}] [expr {$x1 + $side}] [expr {$y0 - $side}]]
  } else {
    lappend keepouts [list [expr {$x0 - $side}] [expr {$y1 + $side}] [expr {$x1 + $side}] [expr {$y1 + $halo}]]
  }
}
set intruders {}
foreach inst $cells {
  set box [box_of $inst]
  foreach keepout $keepouts {
    if {[overlap $box $keepout] > 1e-6} {
      lappend intruders [plain_name $inst]
      break
    }
  }
}
verdict keepouts [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells in a macro's halo, such as [lindex $intruders 0]" : "no cell in a macro's halo"}]

# Leave out fillers, decap and taps, by their class or their name
# Clock tree, hold, repair and diode cells count as cells.
proc is_filler {master} {
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    return 1
  }
  set name [$master getName]
  foreach pattern [concat $::fill_cells {sg13g2_fill_* sg13g2_decap_* *tap*}] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set logic {}
set fillers 0
set filler_area 0.0
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[is_filler $master]} {
    incr fillers
    set filler_area [expr {$filler_area + $area}]
  } else {
    lappend logic $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "check: %d cells of %.0f um2, %d fillers of %.0f um2 left out" \
  [llength $logic] $cell_area $fillers $filler_area]

# Check the utilization by the plan's definition
# A routed layout holds the clock tree and every repair, so it must lie close to the target.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set tolerance [expr {$routed ? $utilization_tolerance : $placed_utilization_tolerance}]
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [overlap [box_of $inst] $core_box]}]
}
set free_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly) - $macro_area}]
set utilization [expr {$cell_area / $free_area}]
verdict utilization [expr {abs($utilization - $utilization_target) <= $tolerance + 1e-9}] \
  [format "%.1f%% (%.0f um2 of cells over %.0f um2), target %.0f%% within %.0f points on the %s layout" \
    [expr {100 * $utilization}] $cell_area $free_area [expr {100 * $utilization_target}] [expr {100 * $tolerance}] \
    [expr {$routed ? "routed" : "placed"}]]

# Check the density of each region of the plan
set regions [list \
  channel [list $west_x [expr {$channel_lly + [pin_halo [$bank(2) getMaster]]}] $east_x [expr {$channel_ury - [pin_halo [$bank(0) getMaster]]}]] \
  west [list $core_llx $core_lly [expr {$west_x - $side}] $core_ury] \
  east [list [expr {$east_x + $side}] $core_lly $core_urx $core_ury]]
foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach keepout $keepouts {
    set area [expr {$area - [overlap $box $keepout]}]
  }
  set used 0.0
  foreach inst $logic {
    set used [expr {$used + [overlap [box_of $inst] $box]}]
  }
  set density [expr {$used / $area}]
  verdict density_$name [expr {$density <= $region_density_limit}] \
    [format "%.1f%% (%.0f um2 of cells over %.0f um2), at most %.0f%%" [expr {100 * $density}] $used $area \
      [expr {100 * $region_density_limit}]]
}

# Check that the cells that a configuration keeps in the west strip stay out of the channel
if {$strip_cell_pattern ne ""} {
  set strays {}
  foreach inst $logic {
    if {[regexp $strip_cell_pattern [string map {\\ {}} [$inst getName]]] && [overlap [box_of $inst] [lindex $regions 1]] > 0} {
      lappend strays [$inst getName]
    }
  }
  verdict strip_cells [expr {[llength $strays] == 0}] [expr {[llength $strays] ?
    "[llength $strays] cells matching $strip_cell_pattern in the channel, such as [lindex $strays 0]" :
    "no cell matching $strip_cell_pattern in the channel"}]
}

# Read the specification's layer limits
set limits [open [file join [file dirname [info script]] .. signoff pda.limits.toml]]
set limits_text [read $limits]
close $limits
regexp {top_layer *= *"([^"]+)"} $limits_text -> top_layer
regexp {top_supply_layer *= *"([^"]+)"} $limits_text -> top_supply_layer
lassign [split $signal_layers -] low_layer high_layer
set low [[$tech findLayer $low_layer] getRoutingLevel]
set high [[$tech findLayer $high_layer] getRoutingLevel]
set top [[$tech findLayer $top_layer] getRoutingLevel]
verdict layer_settings [expr {$high <= $top && $supply_pin_layer eq $top_supply_layer}] \
  "signals on $signal_layers under $top_layer, supply pins on $supply_pin_layer"

# Check each port's edge and layer
lassign [list [um [[$block getDieArea] xMin]] [um [[$block getDieArea] yMin]] [um [[$block getDieArea] xMax]] [um [[$block getDieArea] yMax]]] die_llx die_lly die_urx die_ury
set edges {
  west  {pix_* trk_*}
  east  {stokes_* mir_*}
  north {s_axi_* axi_clk axi_rst_n}
  south {clk rst_n scan_*}
}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set level [$layer getRoutingLevel]
      if {$supply} {
        if {[$layer getName] ne $top_supply_layer} {
          lappend misplaced "$name on [$layer getName]"
        }
        continue
      }
      incr pins
      if {$level < $low || $level > $high} {
        lappend misplaced "$name on [$layer getName]"
      }
      set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
      set edge [expr {abs([um [$box xMin]] - $die_llx) < 0.01 ? "west" :
                      abs([um [$box xMax]] - $die_urx) < 0.01 ? "east" :
                      abs([um [$box yMax]] - $die_ury) < 0.01 ? "north" :
                      abs([um [$box yMin]] - $die_lly) < 0.01 ? "south" : "inside"}]
      set wanted ""
      foreach {side_name patterns} $edges {
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            set wanted $side_name
          }
        }
      }
      if {$edge ne $wanted} {
        lappend misplaced "$name on the $edge edge, not $wanted"
      } elseif {$edge in {north south} && $x > $west_x} {
        lappend misplaced "$name east of the west strip"
      }
    }
  }
}
verdict pins [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] {; }] : "$pins signal pins on $signal_layers at their edges, supply pins on $top_supply_layer"}]

# Check the layers of the wires in the layout file
set def [open $env(CHECK_DEF)]
set def_text [read $def]
close $def
set stray {}
foreach {section limit} [list NETS $high SPECIALNETS [[$tech findLayer $top_supply_layer] getRoutingLevel]] {
  set first [string first "\n$section " $def_text]
  set last [string first "\nEND $section" $def_text $first]
  if {$first < 0} {
    continue
  }
  set text [string range $def_text $first $last]
  foreach layer_name [lsort -unique [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER) +[A-Za-z0-9]+} $text]] {
    set layer [$tech findLayer [lindex $layer_name 1]]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
      lappend stray "$section on [lindex $layer_name 1]"
    }
  }
}
unset def_text
verdict routing_layers [expr {[llength $stray] == 0}] \
  [expr {[llength $stray] ? [join $stray {; }] : "no signal wire above $high_layer, no supply wire above $top_supply_layer"}]

# Trace each clock pin back to its port
proc clock_port {net} {
  if {[info exists ::clock_of($net)]} {
    return $::clock_of($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    set driver [$net getFirstOutput]
    set port "?"
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set port [clock_port [$input getNet]]
          break
        }
      }
    }
  }
  set ::clock_of($net) $port
  return $port
}

# Buffers, inverters and the delay cells of hold repair pass scan data and the scan enable on
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

# Find the scan inputs and scan outputs that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  set todo [list $net]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list cell $inst]
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc is_synchronizer_first_stage {inst} {
  foreach pattern $::synchronizer_patterns {
    if {[regexp $pattern [plain_name $inst]]} {
      return 1
    }
  }
  return 0
}

# Check the scan chains: count, lengths, one clock each and a safe last flop
set scan_cells 0
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_cells
  }
}
set chain_problems {}
set lengths {}
set clocks {}
set stitched 0
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_problems "scan_in\[$index\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set chain_clocks {}
  set last ""
  set ended ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_problems "chain $index forks or stops after $length flops"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      set ended $target
      break
    }
    incr length
    set last $target
    set port [clock_port [[$target findITerm CLK] getNet]]
    if {$port ni $chain_clocks} {
      lappend chain_clocks $port
    }
    set net [[$target findITerm Q] getNet]
    if {$net eq "NULL" || $length > $scan_cells} {
      lappend chain_problems "chain $index breaks at [plain_name $target]"
      break
    }
  }
  if {$ended ne "" && $ended ne "scan_out\[$index\]"} {
    lappend chain_problems "chain $index ends at $ended"
  }
  if {[llength $chain_clocks] != 1} {
    lappend chain_problems "chain $index mixes clocks $chain_clocks"
  }
  if {$last ne "" && [is_synchronizer_first_stage $last]} {
    lappend chain_problems "chain $index ends on synchronizer stage [plain_name $last]"
  }
  lappend lengths $length
  lappend clocks [join $chain_clocks /]
  incr stitched $length
}
if {$stitched != $scan_cells} {
  lappend chain_problems "$stitched of $scan_cells scan flops are stitched"
}
set axi_chains [llength [lsearch -all -exact $clocks axi_clk]]
set core_chains [llength [lsearch -all -exact $clocks clk]]
if {$axi_chains != $scan_axi_chains || $core_chains != $scan_chain_count - $scan_axi_chains} {
  lappend chain_problems "$core_chains chains on clk and $axi_chains on axi_clk"
}
verdict scan_chains [expr {[llength $chain_problems] == 0}] \
  [expr {[llength $chain_problems] ? [join [lrange $chain_problems 0 4] {; }] : "lengths $lengths, clocks $clocks"}]

# Check that scan_en reaches every scan enable through a tree of buffers and delay cells
set net [[$block findBTerm scan_en] getNet]
set level {}
lappend level $net
set depth 0
set buffers 0
set widest 0
set enables 0
while {[llength $level]} {
  set next {}
  foreach net $level {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
        incr enables
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set level $next
  incr depth
}
set gates 0
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SCE] ne "NULL"} {
    incr gates
  }
}
verdict scan_enable [expr {$enables == $gates}] \
  "$enables of $gates scan enables in a tree of $buffers buffers, $depth levels, fanout up to $widest"

# Check that every sliced register stays in its slice region, in bit order
set slice_problems {}
set sliced 0
array set column {}
foreach inst $cells {
  set name [plain_name $inst]
  if {[regexp $pe_register_pattern $name -> owner bit]} {
    set expected slice_pe${owner}_bit$bit
    set key pe$owner
  } elseif {[regexp $lane_register_pattern $name -> owner register bit]} {
    set expected slice_lane${owner}_bit$bit
    set key lane$owner
  } else {
    continue
  }
  incr sliced
  set group [$inst getGroup]
  if {$group eq "NULL" || [$group getName] ne $expected} {
    lappend slice_problems "$name is not in $expected"
    continue
  }
  set inside 0
  foreach region_box [[$group getRegion] getBoundaries] {
    set region [list [um [$region_box xMin]] [um [$region_box yMin]] [um [$region_box xMax]] [um [$region_box yMax]]]
    lassign [box_of $inst] x0 y0 x1 y1
    lassign $region rx0 ry0 rx1 ry1
    if {$x0 >= $rx0 - 1e-6 && $y0 >= $ry0 - 1e-6 && $x1 <= $rx1 + 1e-6 && $y1 <= $ry1 + 1e-6} {
      set inside 1
      set floor($key,$bit) $ry0
    }
  }
  if {!$inside} {
    lappend slice_problems "$name lies outside $expected"
  }
}
foreach entry [array names floor] {
  lassign [split $entry ,] key bit
  if {[info exists floor($key,[expr {$bit + 1}])] && $floor($key,[expr {$bit + 1}]) <= $floor($key,$bit)} {
    lappend slice_problems "$key bit [expr {$bit + 1}] is not above bit $bit"
  }
}
if {$sliced == 0} {
  lappend slice_problems "no sliced register found"
}
verdict slices [expr {[llength $slice_problems] == 0}] \
  [expr {[llength $slice_problems] ? [join [lrange $slice_problems 0 4] {; }] : "$sliced registers inside their bit-slice regions"}]

if {$failed > 0} {
  puts "check: $failed checks FAIL"
  exit 1
}
puts "check: all checks pass"
