# Layout with a capture row clocked by a delay cell

source [file join [file dirname [info script]] .. .. flow settings.tcl]

set def_file $env(CLOCK_DEF)
set target $env(SLOW_LEAF_DEF)
set leaf_buffer sg13g2_buf_4
set delay_cell sg13g2_dlygate4sd3_1

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]

# Find the first leaf buffer of bank 0's capture row that drives eight capture flops and nothing else
set leaf ""
foreach name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
  if {![string match clkbuf_leaf_*_bank0_clock* $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $leaf_buffer} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $loads] == 8 && [llength [lsearch -all -glob $loads u_accum.u_cap0.*/CLK]] == 8} {
    set leaf $inst
    break
  }
}
if {$leaf eq ""} {
  error "slow_clock_leaf: no leaf buffer of bank 0 drives eight capture flops alone"
}

# Find where the router reaches the buffer's output pin
proc metal1_rects {iterm} {
  set rects {}
  foreach shape [$iterm getGeometries] {
    lassign $shape layer rect
    if {[$layer getName] eq "Metal1"} {
      lappend rects $rect
    }
  }
  return $rects
}
set output [[$leaf findITerm X] getNet]
set pin_rects [metal1_rects [$leaf findITerm X]]
set decoder [odb::dbWireDecoder]
$decoder begin [$output getWire]
set access {}
while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE && $access eq ""} {
  if {$opcode == $odb::dbWireDecoder_POINT} {
    lassign [$decoder getPoint] x y
    foreach rect $pin_rects {
      if {$x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} {
        set access [list $x $y]
      }
    }
  }
}
if {$access eq ""} {
  error "slow_clock_leaf: no wire of [$output getName] reaches [$leaf getName]/X"
}
lassign $access access_x access_y

# Swap its master for the delay cell, which has the same pins A and X
# A delay cell that drives eight flops gives 150 to 220 ps of slew at the typical corner.
if {![$leaf swapMaster [[ord::get_db] findMaster $delay_cell]]} {
  error "slow_clock_leaf: $delay_cell does not fit [$leaf getName]"
}

# Slide the delay cell along its row until its output pin covers the router's access point
# Its pins sit elsewhere in the cell, and an output wire that starts from no pin could not be extracted. The input
# wire then ends short of the new input pin, which changes only the delay cell's own input slew.
lassign [$leaf getLocation] leaf_x leaf_y
set column ""
foreach rect [metal1_rects [$leaf findITerm X]] {
  if {$access_y >= [$rect yMin] && $access_y <= [$rect yMax]} {
    set column $rect
  }
}
if {$column eq ""} {
  error "slow_clock_leaf: the output pin of $delay_cell does not reach [expr {$access_y - $leaf_y}] dbu up the cell"
}
set shift [expr {$access_x - ([$column xMin] + [$column xMax]) / 2}]
$leaf setLocation [expr {$leaf_x + $shift}] $leaf_y
puts "slow_clock_leaf: [$leaf getName] is now a $delay_cell, moved by $shift dbu, and drives u_accum.u_cap0 flops\
  such as [lindex $loads 0]"

write_def $target
puts "slow_clock_leaf: wrote $target"
