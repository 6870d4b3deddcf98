# Picture of the spare clusters

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $env(PICTURE_DEF)
set block [ord::get_db_block]

# Highlight every spare cell over the placed layout
set spares 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_} [$inst getName]]} {
    gui::highlight_inst [$inst getName] 0
    incr spares
  }
}
puts "picture: $spares spare cells highlighted"

# Draw the cells, macros and slice regions without the supply straps or tracks
set options {}
foreach {control value} {
  Nets/Power false
  Nets/Ground false
  Tracks/Pref false
  Tracks/Non\ Pref false
  Misc/Regions true
} {
  lappend options -display_option [list $control $value]
}
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double([$block getDbUnitsPerMicron])}] \
  [expr {[$die yMax] / double([$block getDbUnitsPerMicron])}]]
save_image -area $area -resolution $env(PICTURE_RESOLUTION) {*}$options $env(PICTURE_FILE)
