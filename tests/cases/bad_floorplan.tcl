# Broken floorplans for the floorplan check

lassign $argv kind source target
set in [open $source]
set text [read $in]
close $in

switch $kind {
  rotated_bank {
    # Turn a north bank by 180 degrees, which points its pins at the north edge
    set count [regsub {(- u_accum\.u_bank1\.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist \+ FIXED \( [0-9]+ [0-9]+ \)) N ;} \
      $text {\1 S ;} text]
  }
  moved_pin {
    # Move a Stokes output from the east edge to the west edge
    set count [regsub {(- stokes_valid \+ NET stokes_valid [^;]*\+ PLACED \( )[0-9]+( [0-9]+ \) )N ;} \
      $text {\1360\2N ;} text]
  }
  stray_tracker_cell {
    # Move one cell of the tracker's minimum into the middle of the channel, 100 um east of its west end
    source [lindex $argv 3]
    lassign $plan_region(channel) x0 y0 x1 y1
    set x [expr {int(($x0 + 100.0) * 1000)}]
    set y [expr {int(($y0 + $y1) / 2.0 * 1000)}]
    set count [regsub {(- u_tracker\.u_min\.[^ ]+ sg13g2_[a-z0-9_]+ \+ PLACED \( )[0-9]+ [0-9]+( \) [NFS]+ ;)} $text \
      "\\1$x $y\\2" text]
  }
  default {
    puts "bad_floorplan: unknown case $kind"
    exit 2
  }
}
if {$count != 1} {
  puts "bad_floorplan: $kind found nothing to change in $source"
  exit 2
}

set out [open $target w]
puts -nonewline $out $text
close $out
puts "bad_floorplan: wrote $target with $kind"
