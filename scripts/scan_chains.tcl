# Scan chains and netlist of a layout

source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file $env(SCAN_DEF)
set out_dir $env(SCAN_DIR)
file mkdir $out_dir

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
puts "scan: reading $def_file"
read_def $def_file
set block [ord::get_db_block]

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Follow a net through buffers, inverters and delay cells to the scan inputs and scan outputs it reaches
# Each target comes with the count of inverters on its way, so that a chain's polarity is known.
proc scan_targets {net} {
  set found {}
  set todo [list [list $net 0]]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo item]
    lassign $item current inversions
    if {[dict exists $seen [$current getId]]} {
      continue
    }
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list cell $inst $inversions]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        set step [expr {[string match sg13g2_inv_* $master] ? 1 : 0}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [list [$output getNet] [expr {$inversions + $step}]]
          }
        }
      }
    }
  }
  return $found
}

# Count the scan flops
set scan_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_cells
  }
}
puts "scan: $scan_cells scan flops"

# Trace each chain from its input port to its output port
set chains [open $out_dir/chains.txt w]
set problems 0
set stitched 0
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "scan: chain $index FAIL, scan_in\[$index\] drives nothing"
    incr problems
    continue
  }
  set net [$bterm getNet]
  set length 0
  set polarity 0
  set end ""
  set first ""
  set last ""
  set order [open $out_dir/chain$index.txt w]
  while {1} {
    set targets [scan_targets $net]
    if {[llength $targets] != 1} {
      puts "scan: chain $index FAIL, it reaches [llength $targets] scan inputs after $length flops"
      break
    }
    lassign [lindex $targets 0] kind target inversions
    set polarity [expr {($polarity + $inversions) % 2}]
    if {$kind eq "port"} {
      set end $target
      break
    }
    incr length
    if {$length > $scan_cells} {
      puts "scan: chain $index FAIL, it runs in a loop"
      break
    }
    if {$first eq ""} {
      set first [plain_name $target]
    }
    set last [plain_name $target]
    puts $order $last
    set net [[$target findITerm Q] getNet]
    if {$net eq "NULL"} {
      puts "scan: chain $index FAIL, $last drives nothing from Q"
      break
    }
  }
  close $order
  if {$end ne "scan_out\[$index\]"} {
    if {$end ne ""} {
      puts "scan: chain $index FAIL, it ends at $end"
    }
    incr problems
    continue
  }
  puts [format "scan: chain %d has %d flops from %s to %s%s" $index $length $first $last \
    [expr {$polarity ? ", inverted" : ""}]]
  puts $chains "$index $length $polarity"
  incr stitched $length
}
close $chains
if {$stitched != $scan_cells} {
  puts "scan: $stitched of $scan_cells scan flops lie on the chains"
  incr problems
}

# Write the netlist for the shift simulation
write_verilog $out_dir/netlist.v
puts "scan: wrote $out_dir/netlist.v"
if {$problems} {
  puts "TRACE FAIL: the chains do not lead from scan_in to scan_out through every scan flop"
  exit 1
}
puts "TRACE PASS: $scan_chain_count chains from scan_in to scan_out hold all $scan_cells scan flops"
