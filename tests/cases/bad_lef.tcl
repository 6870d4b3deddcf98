# LEF abstract with one pin on the wrong edge

lassign $argv pin lef_file out_file

set in [open $lef_file]
set lines [split [read $in] "\n"]
close $in
if {![regexp -line {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} [join $lines "\n"] -> width height]} {
  error "bad_lef: no SIZE in $lef_file"
}

# Mirror the pin's shapes across the macro, so that it leaves its edge for the opposite one
set inside 0
set moved 0
set written {}
foreach line $lines {
  if {[string trim $line] eq "PIN $pin"} {
    set inside 1
  } elseif {[string trim $line] eq "END $pin"} {
    set inside 0
  } elseif {$inside && [regexp {^(\s*RECT\s+)([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)(\s*;.*)$} $line -> head x1 y1 x2 y2 tail]} {
    set line [format "%s%.3f %s %.3f %s%s" $head [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2 $tail]
    puts "bad_lef: $pin from x $x1 to $x2 moved to x [expr {$width - $x2}] to [expr {$width - $x1}]"
    incr moved
  }
  lappend written $line
}
if {!$moved} {
  error "bad_lef: no shape of pin $pin in $lef_file"
}
set out [open $out_file w]
puts -nonewline $out [join $written "\n"]
close $out
