# Bit-slice regions

source [file join [file dirname [info script]] setup.tcl]
load_stage scan
source $build_dir/floorplan_regions.tcl

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Round a height to the row grid of the core
proc row_edge {y} {
  set core_lly [microns [[[block] getCoreArea] yMin]]
  return [expr {$core_lly + round(($y - $core_lly) / $::row_height) * $::row_height}]
}

# Make one region of one box holding the given cells
proc make_slice {name box cells} {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create [block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
}

# Collect the sliced registers by name
array set pe_cell {}
array set lane_cell {}
set lane_bits 0
set lanes {}
foreach inst [[block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp $pe_register_pattern $name -> pe bit]} {
    lappend pe_cell($pe,$bit) $inst
  } elseif {[regexp $lane_register_pattern $name -> lane register bit]} {
    lappend lane_cell($lane,$bit) $inst
    set lane_bits [expr {max($lane_bits, $bit + 1)}]
    if {$lane ni $lanes} {
      lappend lanes $lane
    }
  }
}
set lanes [lsort -integer $lanes]
puts "slices: [array size pe_cell] tracker accumulator bits, lanes $lanes with $lane_bits bit rows"
for {set pe 0} {$pe < $pe_count} {incr pe} {
  for {set bit 0} {$bit < $pe_bits} {incr bit} {
    if {![info exists pe_cell($pe,$bit)]} {
      error "slices: no register for bit $bit of tracker PE $pe"
    }
  }
}

# Size a slice box to hold its registers at the set fill
# Other cells may not enter a region, so a box wider than its registers would waste the room around them.
proc slice_width {cells rows limit} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set width [expr {ceil($area / ($rows * $::row_height * $::slice_fill) / $::site_width) * $::site_width}]
  return [expr {min($width, $limit)}]
}

# Stand the PE columns side by side across the tracker band, bit 0 lowest
# The first columns keep clear of the band of port registers along the west edge. A corridor splits the
# array in two, because the reference macros, the window and the minimum logic lie on both sides of it
# and their nets would otherwise cross the rows of accumulator flops.
lassign $plan_region(tracker) band_llx band_lly band_urx band_ury
set band_llx [expr {$band_llx + $port_register_depth}]
set column_width [snap_down [expr {($band_urx - $band_llx - $pe_corridor_width - $pe_east_margin) / $pe_count}] $site_width]
set bit_height [expr {$pe_rows_per_bit * $row_height}]
set array_width [expr {$pe_count * $column_width + $pe_corridor_width}]
set array_lly [row_edge [expr {($band_lly + $band_ury - $pe_bits * $bit_height) / 2}]]
set array_llx [expr {$band_llx + [snap_down [expr {($band_urx - $pe_east_margin - $band_llx - $array_width) / 2}] $site_width]}]
set west_columns [expr {($pe_count + 1) / 2}]
for {set pe 0} {$pe < $pe_count} {incr pe} {
  set x0 [expr {$array_llx + $pe * $column_width + ($pe < $west_columns ? 0 : $pe_corridor_width)}]
  for {set bit 0} {$bit < $pe_bits} {incr bit} {
    set y0 [expr {$array_lly + $bit * $bit_height}]
    set width [slice_width $pe_cell($pe,$bit) $pe_rows_per_bit $column_width]
    make_slice slice_pe${pe}_bit$bit [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $bit_height}]] $pe_cell($pe,$bit)
  }
}
puts [format "slices: PE columns at a pitch of %.2f um, %.2f um high from (%.2f, %.2f), corridor after column %d" \
  $column_width [expr {$pe_bits * $bit_height}] $array_llx $array_lly [expr {$west_columns - 1}]]

# Thin out the cells along the array's long edges
# The accumulators' nets leave the array through these edges, and with the cells beside them at full
# density the vertical tracks there overflow in global routing.
set array_urx [expr {$array_llx + $array_width}]
set array_ury [expr {$array_lly + $pe_bits * $bit_height}]
set band_height [expr {$pe_edge_rows * $row_height}]
create_blockage -region [list $array_llx [expr {$array_lly - $band_height}] $array_urx $array_lly] \
  -max_density $guide_density
create_blockage -region [list $array_llx $array_ury $array_urx [expr {$array_ury + $band_height}]] \
  -max_density $guide_density

# Thin out the minimum and the divider above the array
# Their adder and compare trees pack to full density there, and the horizontal tracks over them overflow.
create_blockage -region [list $band_llx [expr {$array_ury + $band_height}] $band_urx $band_ury] \
  -max_density $minimum_guide_density

# Hold the window's delay line in a box of its own under the array, across the band
# Left free, the shift chain took whatever room was left, below u_ref1 too, and pushed the line buffer out
# of the pixel band.
set window_cells {}
foreach inst [[block] getInsts] {
  if {[regexp $window_pattern [string map {\\ {}} [$inst getName]]] && [$inst getGroup] eq "NULL"} {
    lappend window_cells $inst
  }
}
set window_ury [row_edge [expr {$array_lly - $band_height - $window_gap}]]
set window_width [expr {$band_urx - $band_llx}]
set window_height [expr {ceil([slice_width $window_cells 1 1e9] * $row_height / $window_width / $row_height) * $row_height}]
set window_lly [expr {$window_ury - $window_height}]
if {$window_lly < $band_lly} {
  error [format "slices: the window needs %.2f um below the array, and the band leaves %.2f" $window_height \
    [expr {$window_ury - $band_lly}]]
}
make_slice window [list $band_llx $window_lly $band_urx $window_ury] $window_cells
puts [format "slices: %d window cells in %.2f %.2f %.2f %.2f" [llength $window_cells] $band_llx $window_lly $band_urx $window_ury]

# Stand each lane's column under the bank pair that feeds it
# Lane k multiplies bank k (four lanes) or banks k and k + 2 (two), so even lanes sit west and odd lanes east.
# Two lanes under one pair stand half a column apart.
lassign $plan_region(channel) channel_llx channel_lly channel_urx channel_ury
set bit_height [expr {$lane_rows_per_bit * $row_height}]
set lane_lly [row_edge [expr {($channel_lly + $channel_ury - $lane_bits * $bit_height) / 2}]]
if {$lane_lly < $channel_lly || $lane_lly + $lane_bits * $bit_height > $channel_ury} {
  error "slices: $lane_bits lane bit rows do not fit the channel"
}
set bank_width [microns [[[lindex [macros_of $bank_macro] 0] getMaster] getWidth]]
foreach lane $lanes {
  set pair [expr {$lane % 2}]
  set pair_lanes [llength [lmap other $lanes {expr {$other % 2 == $pair ? $other : [continue]}}]]
  set place [expr {$lane / 2}]
  set centre [expr {[lindex $plan_bank_x $pair] + $bank_width / 2}]
  set gap [expr {$lane_column_width / 2}]
  set span [expr {$pair_lanes * $lane_column_width + ($pair_lanes - 1) * $gap}]
  set x0 [snap_down [expr {$centre - $span / 2 + $place * ($lane_column_width + $gap)}] $site_width]
  for {set bit 0} {$bit < $lane_bits} {incr bit} {
    if {![info exists lane_cell($lane,$bit)]} {
      continue
    }
    set y0 [expr {$lane_lly + $bit * $bit_height}]
    set width [slice_width $lane_cell($lane,$bit) $lane_rows_per_bit $lane_column_width]
    make_slice slice_lane${lane}_bit$bit [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $bit_height}]] \
      $lane_cell($lane,$bit)
  }
  puts [format "slices: lane %d column from (%.2f, %.2f), up to %.2f um wide" $lane $x0 $lane_lly $lane_column_width]

  # Thin out the cells beside the column, which the multiplier's and the bank update's nets cross
  set column_ury [expr {$lane_lly + $lane_bits * $bit_height}]
  set x1 [expr {$x0 + $lane_column_width}]
  create_blockage -region [list [expr {$x0 - $lane_edge_width}] $lane_lly $x0 $column_ury] -max_density $guide_density
  create_blockage -region [list $x1 $lane_lly [expr {$x1 + $lane_edge_width}] $column_ury] -max_density $guide_density
}

# Find the register that a port reaches through buffers alone
proc port_register {bterm} {
  set net [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  for {set hops 0} {$net ne "NULL" && $hops < 4} {incr hops} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] == $input} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$input && $pin eq "D" && [$inst findITerm SCD] ne "NULL"} {
        return $inst
      }
      if {!$input && $pin eq "Q"} {
        return $inst
      }
      if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        set other [expr {$input ? "X" : "A"}]
        set next [[$inst findITerm $other] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Hold the registers of the stream and bus ports in bands along their pins
# Every data output leaves from a register and every data input lands in one, so their wires to the pins stay short.
# Pins of one edge that lie far apart get bands of their own.
set die [[block] getDieArea]
lassign [list [microns [[[block] getCoreArea] xMin]] [microns [[[block] getCoreArea] yMin]] \
  [microns [[[block] getCoreArea] xMax]] [microns [[[block] getCoreArea] yMax]]] cx0 cy0 cx1 cy1
array set port_cells {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || [regexp {^(clk|axi_clk|rst_n|axi_rst_n|scan_.*)$} [$bterm getName]]} {
    continue
  }
  set register [port_register $bterm]
  if {$register eq "" || [$register getGroup] ne "NULL"} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set edge [expr {[$box xMin] == [$die xMin] ? "left" : [$box xMax] == [$die xMax] ? "right" :
                  [$box yMax] == [$die yMax] ? "top" : "bottom"}]
  set along [microns [expr {$edge in {left right} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]]
  lappend port_cells($edge) [list $along $register]
}
foreach edge [lsort [array names port_cells]] {
  set clusters {}
  set cluster {}
  foreach item [lsort -real -index 0 $port_cells($edge)] {
    if {[llength $cluster] && [lindex $item 0] - [lindex $cluster end 0] > $port_register_gap} {
      lappend clusters $cluster
      set cluster {}
    }
    lappend cluster $item
  }
  lappend clusters $cluster
  set index 0
  set previous_high -1e9
  foreach cluster $clusters {
    set registers [lsort -unique [lmap item $cluster {lindex $item 1}]]
    set area 0.0
    foreach register $registers {
      set master [$register getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }

    # Span the pins and enough edge for the registers at the set fill
    set centre [expr {([lindex $cluster 0 0] + [lindex $cluster end 0]) / 2}]
    set length [expr {max([lindex $cluster end 0] - [lindex $cluster 0 0] + 2 * $port_register_margin,
                          $area / ($port_register_fill * $port_register_depth))}]
    set low [expr {max($centre - $length / 2, $previous_high, $edge in {left right} ? $cy0 : $cx0)}]
    set high [expr {min($centre + $length / 2, $edge in {left right} ? $cy1 : $cx1)}]

    # Stop the band short of any macro that reaches the edge
    foreach macro [concat [macros_of $bank_macro] [macros_of $ref_macro]] {
      set mbox [$macro getBBox]
      if {$edge in {left right}} {
        lassign [list [microns [$mbox yMin]] [microns [$mbox yMax]]] m0 m1
        set touches [expr {$edge eq "left" ? [microns [$mbox xMin]] < $cx0 + $port_register_depth : [microns [$mbox xMax]] > $cx1 - $port_register_depth}]
      } else {
        lassign [list [microns [$mbox xMin]] [microns [$mbox xMax]]] m0 m1
        set touches [expr {$edge eq "bottom" ? [microns [$mbox yMin]] < $cy0 + $port_register_depth : [microns [$mbox yMax]] > $cy1 - $port_register_depth}]
      }
      if {$touches && $m0 < $high && $m1 > $low} {
        if {$centre < $m0} {
          set high [expr {$m0 - 2 * $site_width}]
        } else {
          set low [expr {$m1 + 2 * $site_width}]
        }
      }
    }

    # Deepen a band that a macro cut short, unless the bands keep to their depth
    set depth [expr {max($port_register_depth, ceil($area / ($port_register_fill * ($high - $low)) / $row_height) * $row_height)}]
    if {$port_bands_fitted} {
      set depth $port_register_depth
    }
    switch $edge {
      left   {set box [list $cx0 $low [expr {$cx0 + $depth}] $high]}
      right  {set box [list [expr {$cx1 - $depth}] $low $cx1 $high]}
      top    {set box [list $low [expr {$cy1 - $depth}] $high $cy1]}
      bottom {set box [list $low $cy0 $high [expr {$cy0 + $depth}]]}
    }
    make_slice port_${edge}_$index $box $registers
    set previous_high $high
    puts [format "slices: %d port registers by the %s edge in %s" [llength $registers] $edge \
      [join [lmap value $box {format %.2f $value}] " "]]
    incr index
  }
}

save_stage slices
