# Floorplan

source [file join [file dirname [info script]] setup.tcl]

# Read the netlist
read_physical_libraries
read_timing_libraries
read_verilog $netlist
link_design $top_module
read_constraints

# Size the die around the fixed core
set core_llx $core_margin_x
set core_lly $core_margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx [expr {$core_urx + $core_margin_x}]
set die_ury [expr {$core_ury + $core_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

# Lay tracks on the cells' grid
# The platform's tracks miss the cell pins, so Metal1 to Metal5 take the site width and a third of the row.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch [expr {$row_height / 9}]
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-6) * $step * 1000) / 1000.0}]
}

# Find the macros by their cell
set banks {}
foreach inst [macros_of $bank_macro] {
  if {![regexp {u_bank([0-9]+)} [$inst getName] -> index]} {
    error "floorplan: bank macro [$inst getName] has no bank number"
  }
  set bank($index) $inst
  lappend banks $index
}
set refs {}
foreach inst [macros_of $ref_macro] {
  if {![regexp {u_ref([0-9]+)} [$inst getName] -> index]} {
    error "floorplan: reference macro [$inst getName] has no number"
  }
  set ref($index) $inst
  lappend refs $index
}
if {[lsort $banks] ne {0 1 2 3} || [lsort $refs] ne {0 1}} {
  error "floorplan: expected banks 0 to 3 and references 0 and 1, found $banks and $refs"
}
set bank_master [$bank(0) getMaster]
set ref_master [$ref(0) getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set ref_width [microns [$ref_master getWidth]]
set ref_height [microns [$ref_master getHeight]]

# Check that every signal pin of a macro lies on its lower edge
proc signal_pin_offsets {master} {
  set offsets {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box yMin] != 0} {
      error "floorplan: pin [$mterm getName] of [$master getName] is not on the lower edge"
    }
    lappend offsets [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  return [lsort -real $offsets]
}

# Size the pin-side halo from the densest stretch of pins
# Each pin in the window leaves on Metal2 and turns sideways on its own Metal3 track inside the halo.
proc pin_halo {master} {
  set offsets [signal_pin_offsets $master]
  set peak 0
  set first 0
  for {set last 0} {$last < [llength $offsets]} {incr last} {
    while {[lindex $offsets $last] - [lindex $offsets $first] > $::pin_escape_window} {
      incr first
    }
    set peak [expr {max($peak, $last - $first + 1)}]
  }
  set pitch [microns [[[ord::get_db_tech] findLayer $::pin_escape_layer] getPitchY]]
  set halo [snap [expr {$peak * $pitch}] $::row_height]
  puts [format "floorplan: %s has %d pins in %.0f um, so its pin halo is %.2f um" \
    [$master getName] $peak $::pin_escape_window $halo]
  return $halo
}
set bank_halo [pin_halo $bank_master]
set ref_halo [pin_halo $ref_master]

# Keep the other sides clear by a wide-metal spacing, since the macros' obstructions are wide metal,
# and by the well spacing, since the cells' n-wells must keep off the memories' buried n-layer
set spacing 0
foreach layer $macro_obstruction_layers {
  set spacing [expr {max($spacing, [[[ord::get_db_tech] findLayer $layer] getSpacing [dbu 100] [dbu 100]])}]
}
set side_halo [snap [expr {max([microns $spacing], $macro_well_spacing)}] $site_width]
puts [format "floorplan: side halo %.2f um from a metal spacing of %.2f um and a well spacing of %.2f um" \
  $side_halo [microns $spacing] $macro_well_spacing]

# Place the banks as a 2x2 array east of the west strip
# North banks keep R0 so their pins face down into the channel; south banks are mirrored to face up.
set west_x [snap [expr {$core_llx + $west_strip_width}] $site_width]
set east_x [snap [expr {$west_x + $bank_width + 2 * $side_halo}] $site_width]
set north_y [expr {$core_ury - $bank_height}]
set south_y $core_lly
foreach {index x y orient} [list 0 $west_x $north_y R0 1 $east_x $north_y R0 \
                                 2 $west_x $south_y MX 3 $east_x $south_y MX] {
  place_macro -macro_name [$bank($index) getName] -location [list $x $y] -orientation $orient -exact
  $bank($index) setPlacementStatus FIRM
}
set bank_east_edge [expr {$east_x + $bank_width}]
set channel_lly [expr {$south_y + $bank_height}]
set channel_ury $north_y

# Fail where the bank pair spans other than the width that the strips were sized around
if {abs($bank_east_edge - $west_x - $bank_pair_width) > 0.001} {
  error [format "floorplan: the bank pair spans %.2f um, not %.2f" [expr {$bank_east_edge - $west_x}] $bank_pair_width]
}
puts [format "floorplan: core %.2f x %.2f um, west strip %.2f um, east strip %.2f um, channel %.2f um" \
  $core_width $core_height [expr {$west_x - $core_llx}] [expr {$core_urx - $bank_east_edge}] [expr {$channel_ury - $channel_lly}]]

# Estimate a unit's cell area after the scan swap and the repairs to come
proc unit_area {patterns} {
  array set twin $::scan_cell_map
  set db [ord::get_db]
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[regexp $pattern [$inst getName]]} {
        if {[info exists twin([$master getName])]} {
          set master [$db findMaster $twin([$master getName])]
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        break
      }
    }
  }
  return [expr {$area * (1 + $::repair_growth)}]
}

# Share the strip's height out among the bands by their cells
# The register file takes the north-west corner and the pixel input the south-west, by their pins.
# The lanes' matrix shadows count with the register file, because placement keeps them by the matrix
# registers that load them. Left out, they pushed the register file down the corridor beside u_ref0.
# At four lanes, lanes 2 and 3 stand under gen_upper.
set strip_usable [expr {$west_x - $side_halo - $core_llx}]
set axi_area [unit_area {^u_axi\. ^u_ctrl\. ^u_core_reset\. ^u_axi_reset\. ^u_accum\.(gen_upper\.)?u_lane_[0-9]+\.coef_q}]
set pixel_area [unit_area {^u_accum\.u_pix_in\. ^u_accum\.u_bin_accum\.}]
set tracker_area [unit_area {^u_tracker\.}]
set strip_area [expr {$axi_area + $pixel_area + $tracker_area}]
set free_height [expr {$core_height - 2 * ($ref_height + $ref_halo)}]

# Size the pixel band for its repaired cells at the placement density, and share the rest by area
# A band sized for fewer cells pushed the line buffer up the corridor beside u_ref1 and into the channel.
# The tracker's delay line keeps to a region of its own, so it cannot take the room below u_ref1.
set pixel_band [snap [expr {$pixel_area / ($strip_usable * $place_density)}] $row_height]
set axi_band [snap [expr {($free_height - $pixel_band) * $axi_area / ($axi_area + $tracker_area)}] $row_height]
if {[llength $band_heights]} {
  lassign $band_heights axi_band pixel_band
}
puts [format "floorplan: west strip %.0f um2 of cells, %.0f%% of its free area" \
  $strip_area [expr {100 * $strip_area / ($free_height * $strip_usable)}]]
puts [format "floorplan: register file %.0f um2 in %.2f um, pixel input %.0f um2 in %.2f um" \
  $axi_area $axi_band $pixel_area $pixel_band]

# Place the references flush with the west edge, unrotated, their pins facing the tracker array between them
# The rest of the strip's width beside them is a corridor from the corners to the channel's mouth.
set ref_x $core_llx
set ref0_y [expr {$core_ury - $axi_band - $ref_height}]
set ref1_y [expr {$core_lly + $pixel_band}]
place_macro -macro_name [$ref(0) getName] -location [list $ref_x $ref0_y] -orientation R0 -exact
place_macro -macro_name [$ref(1) getName] -location [list $ref_x $ref1_y] -orientation MX -exact
$ref(0) setPlacementStatus FIRM
$ref(1) setPlacementStatus FIRM
set tracker_lly [expr {$ref1_y + $ref_height + $ref_halo}]
set tracker_ury [expr {$ref0_y - $ref_halo}]
puts [format "floorplan: tracker %.0f um2 between %.2f and %.2f um, %.0f%% of the band" \
  $tracker_area $tracker_lly $tracker_ury [expr {100 * $tracker_area / (($tracker_ury - $tracker_lly) * $strip_usable)}]]
set channel_top [expr {$channel_ury - $bank_halo}]

# Estimate the channel's fill from the units that the plan puts there
set channel_area [unit_area {^u_accum\.u_cap[0-9] ^u_accum\.u_bank_rmw\. ^u_accum\.(gen_upper\.)?u_lane_ ^u_accum\.u_demod_ctrl\.}]
puts [format "floorplan: channel %.0f um2 of cells, %.0f%% of its area" $channel_area \
  [expr {100 * $channel_area / (($bank_east_edge - $west_x) * ($channel_top - $channel_lly - $bank_halo))}]]

# Keep cells off the pin edges
foreach index {0 1} {
  set box [$bank($index) getBBox]
  set x0 [expr {[microns [$box xMin]] - $side_halo}]
  set x1 [expr {[microns [$box xMax]] + $side_halo}]
  set y1 [microns [$box yMin]]
  create_blockage -region [list $x0 [expr {$y1 - $bank_halo}] $x1 $y1]
}
foreach index {2 3} {
  set box [$bank($index) getBBox]
  set x0 [expr {[microns [$box xMin]] - $side_halo}]
  set x1 [expr {[microns [$box xMax]] + $side_halo}]
  set y0 [microns [$box yMax]]
  create_blockage -region [list $x0 $y0 $x1 [expr {$y0 + $bank_halo}]]
}
set box [$ref(0) getBBox]
create_blockage -region [list [expr {[microns [$box xMin]] - $side_halo}] \
  [expr {[microns [$box yMin]] - $ref_halo}] [expr {[microns [$box xMax]] + $side_halo}] [microns [$box yMin]]]
set box [$ref(1) getBBox]
create_blockage -region [list [expr {[microns [$box xMin]] - $side_halo}] [microns [$box yMax]] \
  [expr {[microns [$box xMax]] + $side_halo}] [expr {[microns [$box yMax]] + $ref_halo}]]

# Thin out the corridor beside each reference macro
# Traffic between the west corners and the core turns round the macros' east side, and with cells at full
# density there the first gcells overflow in global routing. The limit guides global placement alone.
foreach index {0 1} {
  set box [$ref($index) getBBox]
  set x0 [expr {[microns [$box xMax]] + $side_halo}]
  create_blockage -region [list $x0 [expr {[microns [$box yMin]] - $ref_halo}] [expr {$x0 + $corridor_guide_width}] \
    [expr {[microns [$box yMax]] + $ref_halo}]] -max_density $corridor_guide_density
}

# Keep the channel's west mouth clear, where a configuration asks for it
# The tracker's last PE columns and the minimum's first level stand at the west strip's edge, and their cells
# otherwise spread into the channel beside the banks' west ends.
if {$mouth_keepout_width > 0} {
  create_blockage -region [list $west_x [expr {$channel_lly + $bank_halo}] [expr {$west_x + $mouth_keepout_width}] \
    [expr {$channel_ury - $bank_halo}]]
  puts [format "floorplan: channel's west mouth kept clear for %.2f um" $mouth_keepout_width]
}

# Cut the rows under the macros and their side spacing
cut_rows -halo_width_x $side_halo -halo_width_y $side_halo

# Record the regions of the plan for later stages and the checks
set regions [list \
  west [list $core_llx $core_lly [expr {$west_x - $side_halo}] $core_ury] \
  channel [list $west_x [expr {$channel_lly + $bank_halo}] $bank_east_edge $channel_top] \
  east [list [expr {$bank_east_edge + $side_halo}] $core_lly $core_urx $core_ury] \
  tracker [list $core_llx $tracker_lly [expr {$west_x - $side_halo}] $tracker_ury] \
  pixel [list $core_llx $core_lly [expr {$west_x - $side_halo}] $ref1_y] \
  axi [list $core_llx [expr {$ref0_y + $ref_height}] [expr {$west_x - $side_halo}] $core_ury]]
set plan [open $build_dir/floorplan_regions.tcl w]
puts $plan "array set plan_region {$regions}"
puts $plan [list set plan_bank_x [list $west_x $east_x]]
close $plan
foreach {name box} $regions {
  puts [format "floorplan: region %-8s %s" $name [join [lmap value $box {format %.2f $value}] " "]]
}

save_stage floorplan
