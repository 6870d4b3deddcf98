# Layout picture

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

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
save_image -resolution $env(PICTURE_RESOLUTION) {*}$options $env(PICTURE_FILE)
