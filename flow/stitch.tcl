# Scan stitching by location

source [file join [file dirname [info script]] setup.tcl]
load_stage global

# Trace a clock net back through gates and buffers to its port
proc clock_port {net} {
  if {[info exists ::clock_of($net)]} {
    return $::clock_of($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  if {$port eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "stitch: cannot trace the clock through [$inst getName]"
    }
    set port [clock_port [$input getNet]]
  }
  set ::clock_of($net) $port
  return $port
}

proc is_synchronizer_first_stage {inst} {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $::synchronizer_patterns {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order cells up one half and down the other, in bands, so that a chain starts and ends at the south edge
proc loop_order {cells band} {
  set xs [lsort -integer [lmap inst $cells {lindex [centre $inst] 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach inst $cells {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    if {$x < $middle} {
      set key [expr {$row % 2 ? -$x : $x}]
      lappend up [list $row $key $inst]
    } else {
      set key [expr {$row % 2 ? $x : -$x}]
      lappend down [list $row $key $inst]
    }
  }
  set up [lsort -integer -index 1 $up]
  set up [lsort -integer -index 0 -increasing $up]
  set down [lsort -integer -index 1 $down]
  set down [lsort -integer -index 0 -decreasing $down]
  return [concat [lmap item $up {lindex $item 2}] [lmap item $down {lindex $item 2}]]
}

# Add the spare flops, so that they join the chains of their clocks
if {$spare_pitch > 0} {
  source [file join $flow_dir spares.tcl]
  place_spare_flops
}

# Group the scan flops by clock
set by_clock(clk) {}
set by_clock(axi_clk) {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![info exists by_clock($port)]} {
    error "stitch: [$inst getName] is clocked from $port"
  }
  lappend by_clock($port) $inst
}
puts "stitch: [llength $by_clock(clk)] flops on clk, [llength $by_clock(axi_clk)] on axi_clk"

# Cut a clock's flops into stripes from west to east, one chain each
proc stripe_chains {cells count} {
  set sorted [lsort -integer -index 0 [lmap inst $cells {list [lindex [centre $inst] 0] $inst}]]
  set per_chain [expr {int(ceil([llength $sorted] / double($count)))}]
  set band [dbu [expr {4 * $::row_height}]]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set members [lrange $sorted [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    lappend chains [loop_order [lmap item $members {lindex $item 1}] $band]
  }
  return $chains
}
set core_chains [expr {$scan_chain_count - $scan_axi_chains}]
set chains [concat [stripe_chains $by_clock(clk) $core_chains] [stripe_chains $by_clock(axi_clk) $scan_axi_chains]]

# Keep a synchronizer's first stage off the end of a chain
set index 0
foreach cells $chains {
  set moved 0
  while {[is_synchronizer_first_stage [lindex $cells end]]} {
    set cells [linsert [lrange $cells 0 end-1] 0 [lindex $cells end]]
    if {[incr moved] > [llength $cells]} {
      error "stitch: chain $index holds only synchronizer first stages"
    }
  }
  lset chains $index $cells
  incr index
}

# Keep the listed flops off both ends of a chain, by turning the chain's loop until its ends are others
proc is_inner_only {inst} {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $::chain_inner_patterns {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}
if {[llength $chain_inner_patterns]} {
  set index 0
  foreach cells $chains {
    set turns 0
    while {[is_inner_only [lindex $cells 0]] || [is_inner_only [lindex $cells end]] ||
        [is_synchronizer_first_stage [lindex $cells end]]} {
      set cells [linsert [lrange $cells 0 end-1] 0 [lindex $cells end]]
      if {[incr turns] > [llength $cells]} {
        error "stitch: chain $index has no two neighbours that may end it"
      }
    }
    if {$turns} {
      puts "stitch: chain $index turned by $turns flops, so that it ends on [[lindex $cells end] getName]"
    }
    lset chains $index $cells
    incr index
  }
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "scan_q_[[$inst getMaster] getName]_[$inst getId]"]
    $q connect $net
  }
  return $net
}

# Drive a scan output port from the end of its chain
proc drive_port {port_name net} {
  set bterm [[block] findBTerm $port_name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    set drivers [lmap iterm [$old getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    set loads [expr {[llength [$old getITerms]] - [llength $drivers]}]
    if {[llength $drivers] == 1 && $loads == 0 && [llength [$old getBTerms]] == 1} {
      # The port hangs on a buffer of a tie cell: feed the buffer from the chain
      set buffer [[lindex $drivers 0] getInst]
      [$buffer findITerm A] connect $net
      return
    }
    $bterm disconnect
  }
  $bterm connect $net
}

# Wire each chain from its scan input to its scan output
set index 0
foreach cells $chains {
  set previous [[[block] findBTerm "scan_in\[$index\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create [block] "scan_in_$index"]
    [[block] findBTerm "scan_in\[$index\]"] connect $previous
  }
  foreach inst $cells {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }
  drive_port "scan_out\[$index\]" $previous
  set clock [expr {$index < $core_chains ? "clk" : "axi_clk"}]
  puts "stitch: chain $index on $clock, [llength $cells] flops"
  incr index
}

# Drop tie cells and buffers that drive nothing now
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    puts "stitch: removing [$inst getName], which drives nothing"
    odb::dbInst_destroy $inst
  }
}

# Add the spare gates, after that removal
if {$spare_pitch > 0} {
  place_spare_gates
}

save_stage stitch 1
