# LEF abstract with one supply strap moved

lassign $argv pin lef_file out_file
set shift 5

set in [open $lef_file]
set lines [split [read $in] "\n"]
close $in

# Group the pin's rectangles into straps by layer and by their span across the strap
# A vertical strap is moved along x and a horizontal one along y.
set straps [dict create]
set inside 0
set layer {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set text [string trim [lindex $lines $index]]
  if {$text eq "PIN $pin"} {
    set inside 1
  } elseif {$text eq "END $pin"} {
    set inside 0
  }
  if {!$inside} {
    continue
  }
  if {[regexp {^LAYER\s+(\S+)\s*;$} $text -> layer]} {
    continue
  }
  if {![regexp {^RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;$} $text -> x1 y1 x2 y2]} {
    continue
  }
  if {abs($y2 - $y1) >= abs($x2 - $x1)} {
    dict lappend straps [list $layer x $x1 $x2] $index
  } else {
    dict lappend straps [list $layer y $y1 $y2] $index
  }
}
if {![dict size $straps]} {
  error "moved_supply_pin: no shape of pin $pin in $lef_file"
}

# Pick the strap with the most pieces, the first one in the file on a tie
set chosen {}
dict for {strap indices} $straps {
  if {$chosen eq {} || [llength $indices] > [llength [dict get $straps $chosen]]} {
    set chosen $strap
  }
}
lassign $chosen layer axis low high

# Move every piece of the strap
foreach index [dict get $straps $chosen] {
  regexp {^(\s*RECT\s+)([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)(\s*;.*)$} [lindex $lines $index] -> head x1 y1 x2 y2 tail
  if {$axis eq "x"} {
    set x1 [format %.3f [expr {$x1 + $shift}]]
    set x2 [format %.3f [expr {$x2 + $shift}]]
  } else {
    set y1 [format %.3f [expr {$y1 + $shift}]]
    set y2 [format %.3f [expr {$y2 + $shift}]]
  }
  lset lines $index "$head$x1 $y1 $x2 $y2$tail"
}
puts "moved_supply_pin: $pin strap on $layer at $axis $low to $high, [llength [dict get $straps $chosen]] pieces,\
  moved by $shift um along $axis"

set out [open $out_file w]
puts -nonewline $out [join $lines "\n"]
close $out
