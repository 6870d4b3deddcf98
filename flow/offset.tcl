# Capture row clock offset

# Read a pin's rising clock arrival at one corner, midway between early and late
proc clock_arrival_at {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
  if {![regexp -line {^\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "offset: no rising clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc mean_arrival_of {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival_at $pin $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Find the leaf buffers that clock each bank's capture row
# A leaf that clocks anything beside its row would pass the offset on, so the step stops there.
set delay_cells {}
foreach bank [lsort [lmap inst [macros_of $bank_macro] {$inst getName}]] {
  regexp {u_bank([0-9]+)} $bank -> index
  set captures [get_pins u_accum.u_cap$index.*/CLK]
  set leaves {}
  foreach pin $captures {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set leaf [get_full_name [get_cells -of_objects $driver]]
    if {$leaf ni $leaves} {
      lappend leaves $leaf
    }
  }
  foreach leaf $leaves {
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/X]] -filter "direction == input"]
    foreach load $loads {
      if {![string match u_accum.u_cap$index.* [get_full_name $load]]} {
        error "offset: leaf $leaf of bank $index also clocks [get_full_name $load]"
      }
    }
  }

  # Measure the row against its bank before the offset
  set before_rows [mean_arrival_of $captures slow]
  set macro_clock [get_pins $bank/A_CLK]
  set before_macro [clock_arrival_at $macro_clock slow]

  # Put the delay cells ahead of each leaf buffer, beside it, so that the buffer still drives the flops
  foreach leaf $leaves {
    set box [[[block] findInst $leaf] getBBox]
    set location [list [microns [$box xMin]] [microns [$box yMin]]]
    foreach cell [lreverse $capture_delay_cells] {
      lappend delay_cells [insert_buffer -buffer_cell $cell -load_pins [get_pins $leaf/A] \
        -buffer_name capture${index}_delay -net_name capture${index}_delay -location $location]
    }
  }
  estimate_parasitics -placement
  set after_rows [mean_arrival_of $captures slow]
  set after_macro [clock_arrival_at $macro_clock slow]
  puts [format "offset: bank %s, %d capture flops on %d leaves, row after the macro's clock pin by %.3f ns before and %.3f ns after, slow corner" \
    $index [llength $captures] [llength $leaves] [expr {$before_rows - $before_macro}] [expr {$after_rows - $after_macro}]]
}
set_dont_touch $delay_cells
puts "offset: [llength $delay_cells] delay cells of [join $capture_delay_cells { + }] ahead of the capture rows' leaves"
detailed_placement
