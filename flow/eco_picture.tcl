# Picture of an ECO's region

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $env(PICTURE_DEF)
set block [ord::get_db_block]

# Read the cells that the ECO added or the spares that it used from its report
set in [open $env(PICTURE_REPORT)]
set added {}
set section {}
foreach line [split [read $in] "\n"] {
  if {[regexp {^(cells added|spares used)} $line]} {
    set section added
  } elseif {[regexp {^\S} $line]} {
    set section {}
  } elseif {$section eq "added" && [llength $line] == 2} {
    lappend added [lindex $line 0]
  }
}
close $in

# Highlight the added cells, and frame those within a radius of their median place
# A buffer that repair put far out along a long net would otherwise shrink the picture.
set units [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach name $added {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "picture: $name is not in the layout"
  }
  lassign [$inst getLocation] x y
  lappend xs [expr {$x / double($units)}]
  lappend ys [expr {$y / double($units)}]
  select -type Inst -name $name -highlight 0
}
set middle [expr {[llength $added] / 2}]
set median_x [lindex [lsort -real $xs] $middle]
set median_y [lindex [lsort -real $ys] $middle]
set x0 $median_x
set y0 $median_y
set x1 $median_x
set y1 $median_y
set framed 0
foreach x $xs y $ys {
  if {abs($x - $median_x) <= $env(PICTURE_RADIUS) && abs($y - $median_y) <= $env(PICTURE_RADIUS)} {
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
    incr framed
  }
}
set margin $env(PICTURE_MARGIN)
set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
puts "picture: $framed of [llength $added] added cells framed in [format {%.1f %.1f %.1f %.1f} {*}$area] um"

# Draw the cells alone, without wires or tracks, so that the highlighted ones stand out
set options {}
foreach {control value} {
  Nets/Signal false
  Nets/Power false
  Nets/Ground false
  Nets/Clock false
  Nets/Reset false
  Nets/Tie\ off false
  Nets/Scan false
  Nets/Analog false
  Tracks/Pref false
  Tracks/Non\ Pref false
} {
  lappend options -display_option [list $control $value]
}
save_image -area $area -resolution $env(PICTURE_RESOLUTION) {*}$options $env(PICTURE_FILE)
