# Pin placement

source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan
source $build_dir/floorplan_regions.tcl

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc span {low high} {
  return [format "%.2f-%.2f" $low $high]
}

lassign $plan_region(west) west_llx west_lly west_urx west_ury
lassign $plan_region(tracker) - tracker_lly - tracker_ury
lassign $plan_region(pixel) - pixel_lly - pixel_ury
lassign $plan_region(channel) channel_llx channel_lly channel_urx channel_ury

# Detector and tracker streams on the west edge, each beside its input stage
# The pixel pins face the middle of the pixel band. The tracker pins face the foot of the PE array, where
# the window's delay line meets it, so the camera stream enters the window without crossing the band.
set pixel_ports [ports_matching {pix_*}]
set tracker_ports [ports_matching {trk_*}]
set pixel_centre [expr {($pixel_lly + $pixel_ury) / 2}]
set array_foot [expr {($tracker_lly + $tracker_ury - $pe_bits * $pe_rows_per_bit * $row_height) / 2}]
foreach {ports centre} [list $pixel_ports $pixel_centre $tracker_ports $array_foot] {
  set half [expr {$stream_pin_stretch / 2}]
  set_io_pin_constraint -pin_names $ports -region left:[span [expr {$centre - $half}] [expr {$centre + $half}]]
  set_io_pin_constraint -pin_names $ports -group -order
}

# Stokes stream and mirror shift at the channel's east mouth
set east_ports [ports_matching {stokes_* mir_*}]
set_io_pin_constraint -pin_names $east_ports -region right:[span $channel_lly $channel_ury]

# AXI4-Lite and its clock and reset on the north edge over the west strip
set axi_ports [ports_matching {s_axi_* axi_clk axi_rst_n}]
set_io_pin_constraint -pin_names $axi_ports -region top:[span $west_llx $west_urx]

# Core clock, reset and scan on the south edge under the west strip
set south_ports [ports_matching {clk rst_n scan_*}]
set_io_pin_constraint -pin_names $south_ports -region bottom:[span $west_llx $west_urx]

# Fail on a port left without an edge
set placed [concat $pixel_ports $tracker_ports $east_ports $axi_ports $south_ports]
set all_ports [ports_matching *]
if {[llength $placed] != [llength $all_ports]} {
  set missing [lmap name $all_ports {expr {$name in $placed ? [continue] : $name}}]
  error "pins: ports without an edge: $missing"
}

# Place each pin within its stretch of edge, or where a released layout has it
# A grade that keeps a released footprint takes its pins from that layout, because the placer's choice inside a
# stretch follows the netlist.
if {$pin_reference_def eq ""} {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance $pin_min_distance -min_distance_in_tracks
} else {
  set in [open $pin_reference_def]
  set text [read $in]
  close $in
  if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pins_text]} {
    error "pins: no PINS section in $pin_reference_def"
  }
  regexp {\nUNITS DISTANCE MICRONS ([0-9]+) ;} $text -> reference_units
  set copied 0
  foreach {- name entry} [regexp -all -inline {\n\s*- (\S+) ([^;]*;)} $pins_text] {
    if {[string match "*+ SPECIAL*" $entry]} {
      continue
    }
    if {![regexp {\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)\s+\+ (?:PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) N ;} \
        $entry -> layer x0 y0 x1 y1 x y]} {
      error "pins: can't read pin $name of $pin_reference_def"
    }
    set scale [expr {1.0 / $reference_units}]
    place_pin -pin_name [string map {\\ {}} $name] -layer $layer \
      -location [list [expr {($x + ($x0 + $x1) / 2.0) * $scale}] [expr {($y + ($y0 + $y1) / 2.0) * $scale}]] \
      -pin_size [list [expr {($x1 - $x0) * $scale}] [expr {($y1 - $y0) * $scale}]]
    incr copied
  }
  puts "pins: $copied pins placed as in $pin_reference_def"
  if {$copied != [llength $all_ports]} {
    error "pins: $pin_reference_def places $copied of the [llength $all_ports] ports"
  }
}

save_stage pins
