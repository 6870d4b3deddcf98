# Broken bit slices for the slice check

lassign $argv kind source target
set in [open $source]
set lines [split [read $in] \n]
close $in

# Find the line of a component or region by its plain name
proc find_line {name} {
  set prefix "    - [string map {[ \\[ ] \\]} $name]"
  set index 0
  foreach line $::lines {
    if {[string equal -length [string length $prefix] $prefix $line] &&
        [regexp {^[ ]|^\$} [string range $line [string length $prefix] end]]} {
      return $index
    }
    incr index
  }
  puts "bad_slices: $::kind found no $name in $::source"
  exit 2
}

proc placement {name} {
  set index [find_line $name]
  regexp {^(.* PLACED \( )([0-9]+) ([0-9]+)( \).*)$} [lindex $::lines $index] -> head x y tail
  return [list $index $head $x $y $tail]
}

proc region {name} {
  set index [find_line $name]
  regexp {^(.*\( )([0-9]+) ([0-9]+)( \) \( )([0-9]+) ([0-9]+)( \) ;)$} [lindex $::lines $index] -> head x0 y0 middle x1 y1 tail
  return [list $index $head $x0 $y0 $middle $x1 $y1 $tail]
}

switch $kind {
  moved_register {
    # Move bit 7 of PE 12 by 100 um to the east, into another PE's column
    lassign [placement {u_tracker.u_pe_12.acc_q[7]}] index head x y tail
    lset lines $index "$head[expr {$x + 100000}] $y$tail"
  }
  swapped_bits {
    # Swap bits 4 and 5 of PE 3 with their regions, so that each stays in its region but the order turns
    lassign [region slice_pe3_bit4] low head x0 low_y0 middle x1 low_y1 tail
    lassign [region slice_pe3_bit5] high high_head - high_y0 - - high_y1 -
    lset lines $low "$head$x0 $high_y0$middle$x1 $high_y1$tail"
    lset lines $high "$high_head$x0 $low_y0$middle$x1 $low_y1$tail"
    lassign [placement {u_tracker.u_pe_3.acc_q[4]}] four four_head four_x four_y four_tail
    lassign [placement {u_tracker.u_pe_3.acc_q[5]}] five five_head five_x five_y five_tail
    lset lines $four "$four_head$four_x $five_y$four_tail"
    lset lines $five "$five_head$five_x $four_y$five_tail"
  }
  default {
    puts "bad_slices: unknown case $kind"
    exit 2
  }
}

set out [open $target w]
puts -nonewline $out [join $lines \n]
close $out
puts "bad_slices: wrote $target with $kind"
