# Spare cells

# Boxes, in microns, that no cluster may touch: slice and other regions, keep-outs, the macros with their side
# spacing, and the density guides that thin placement along the slices and the macros' corridors
# A fixed cluster there would take the sites that the guide keeps for the slices' own logic and the wires.
proc spare_exclusions {} {
  set boxes {}
  foreach region [[block] getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  foreach blockage [[block] getBlockages] {
    if {[$blockage getMaxDensity] > $::spare_guide_density} {
      continue
    }
    set box [$blockage getBBox]
    lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo $::macro_well_spacing
    lappend boxes [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
      [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
  }
  return $boxes
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Rows that hold a whole span at a height, or none
proc spare_row_at {x0 x1 y} {
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[dbu $y] == [$box yMin] && [dbu $x0] >= [$box xMin] && [dbu $x1] <= [$box xMax]} {
      return $row
    }
  }
  return ""
}

# Check that a cluster's box lies on whole rows, clear of every exclusion
proc spare_box_free {box exclusions} {
  lassign $box x0 y0 x1 y1
  foreach other $exclusions {
    if {[boxes_overlap $box $other]} {
      return 0
    }
  }
  for {set y $y0} {$y < $y1 - 1e-6} {set y [expr {$y + $::row_height}]} {
    if {[spare_row_at $x0 $x1 $y] eq ""} {
      return 0
    }
  }
  return 1
}

# Widths of the cells that a cluster packs into its rows
proc spare_cell_width {master_name} {
  return [microns [[[ord::get_db] findMaster $master_name] getWidth]]
}

# Find each cluster's place on a grid of about the pitch over every logic region
# Where a grid cell's centre is excluded, the nearest free place inside the same grid cell is taken, and a grid
# cell with none is left without a cluster.
proc spare_cluster_places {} {
  uplevel #0 [list source $::build_dir/floorplan_regions.tcl]
  set exclusions [spare_exclusions]
  set core_llx [microns [[[block] getCoreArea] xMin]]
  set core_lly [microns [[[block] getCoreArea] yMin]]
  set box_width $::spare_cluster_width
  set box_height [expr {$::spare_cluster_rows * $::row_height}]
  set places {}
  foreach name $::spare_regions {
    lassign $::plan_region($name) rx0 ry0 rx1 ry1
    set columns [expr {max(1, round(($rx1 - $rx0) / $::spare_pitch))}]
    set rows [expr {max(1, round(($ry1 - $ry0) / $::spare_pitch))}]
    set cell_width [expr {($rx1 - $rx0) / $columns}]
    set cell_height [expr {($ry1 - $ry0) / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set gx0 [expr {$rx0 + $column * $cell_width}]
        set gy0 [expr {$ry0 + $row * $cell_height}]
        set cx [expr {$gx0 + $cell_width / 2}]
        set cy [expr {$gy0 + $cell_height / 2}]
        # Try places on the site and row grid in order of distance from the centre
        set candidates {}
        for {set y [expr {$gy0}]} {$y + $box_height <= $gy0 + $cell_height} {set y [expr {$y + $::row_height}]} {
          set row_y [expr {$core_lly + ceil(($y - $core_lly) / $::row_height - 1e-6) * $::row_height}]
          for {set x $gx0} {$x + $box_width <= $gx0 + $cell_width} {set x [expr {$x + $::spare_search_step}]} {
            set site_x [expr {$core_llx + ceil(($x - $core_llx) / $::site_width - 1e-6) * $::site_width}]
            set distance [expr {hypot($site_x + $box_width / 2 - $cx, $row_y + $box_height / 2 - $cy)}]
            lappend candidates [list $distance $site_x $row_y]
          }
        }
        set found 0
        foreach candidate [lsort -real -index 0 $candidates] {
          lassign $candidate distance x y
          set box [list $x $y [expr {$x + $box_width}] [expr {$y + $box_height}]]
          if {[spare_box_free $box $exclusions]} {
            lappend places [list $name $x $y]
            set found 1
            break
          }
        }
        if {!$found} {
          puts [format "spares: no free place in the %s grid cell at (%.0f, %.0f)" $name $cx $cy]
        }
      }
    }
  }
  return $places
}

# Mark the clusters that stand over the AXI slave and its synchronizers, by the share of the slave's registers
# that lie nearer to them than to any other cluster
proc spare_axi_clusters {places} {
  set nearest {}
  set registers 0
  foreach inst [[block] getInsts] {
    if {![regexp $::spare_axi_pattern [string map {\\ {}} [$inst getName]]] ||
        [[$inst getMaster] findMTerm CLK] eq "NULL"} {
      continue
    }
    incr registers
    lassign [$inst getLocation] x y
    set best -1
    set best_distance 1e12
    set index 0
    foreach place $places {
      lassign $place - px py
      set distance [expr {hypot([microns $x] - $px, [microns $y] - $py)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    dict incr nearest $best
  }
  set marked {}
  dict for {index count} $nearest {
    lassign [lindex $places $index] - px py
    puts [format "spares: cluster %d at (%.0f, %.0f) is the nearest to %d of the AXI slave's registers" $index $px $py $count]
    if {$count >= $::spare_axi_share * $registers} {
      lappend marked $index
    }
  }
  puts "spares: [llength $marked] clusters over the AXI slave's $registers registers"
  return [lsort -integer $marked]
}

# Net that drives a pin of most registers clocked straight from a clock port
proc spare_register_net {port pin} {
  set clock_net [[[block] findBTerm $port] getNet]
  set count [dict create]
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || [$inst findITerm $pin] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict incr count [$net getName]
    }
  }
  set best ""
  set most 0
  dict for {name number} $count {
    if {$number > $most} {
      set best $name
      set most $number
    }
  }
  if {$best eq ""} {
    error "spares: no register on $port has a $pin net"
  }
  return [[block] findNet $best]
}

# Make a tie cell with its own net, at a place
proc spare_tie {name} {
  set master [[ord::get_db] findMaster $::spare_tie_cell]
  set tie [odb::dbInst_create [block] $master $name]
  set net [odb::dbNet_create [block] ${name}_net]
  [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $net
  return [list $tie $net]
}

# Lay cells side by side from a place, on consecutive rows of the cluster's box
proc spare_lay {cells x y status} {
  set cursor $x
  foreach inst $cells {
    set width [microns [[$inst getMaster] getWidth]]
    if {$cursor + $width > $x + $::spare_cluster_width + 1e-6} {
      set cursor $x
      set y [expr {$y + $::row_height}]
    }
    set row [spare_row_at $cursor [expr {$cursor + $width}] $y]
    if {$row eq ""} {
      error "spares: no row under [$inst getName] at ($cursor, $y)"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation [dbu $cursor] [dbu $y]
    $inst setPlacementStatus $status
    set cursor [expr {$cursor + $width}]
  }
  return [expr {$y + $::row_height}]
}

# Create the spare flops of every cluster, with their data tied low, on their domain's clock and reset
# They are placed above the cluster's gate rows and left free, since the clock tree's builder moves its sinks; the
# detailed placement legalizes them beside the cluster.
proc place_spare_flops {} {
  set places [spare_cluster_places]
  set axi [spare_axi_clusters $places]
  set ::spare_places $places
  set scan_enable [[[block] findBTerm scan_en] getNet]
  foreach port {clk axi_clk} {
    set clock_net($port) [[[block] findBTerm $port] getNet]
    set reset_net($port) [spare_register_net $port RESET_B]
  }
  set flop_master [[ord::get_db] findMaster $::spare_flop_cell]
  set flops 0
  set index 0
  foreach place $places {
    lassign $place region x y
    set prefix [format spare_%02d $index]
    set ports clk
    if {$index in $axi} {
      lappend ports {*}[lrepeat $::spare_axi_flops axi_clk]
    }
    lassign [spare_tie ${prefix}_flop_tie] tie tie_net
    set cells {}
    set number 0
    foreach port $ports {
      set name [expr {$port eq "clk" ? "${prefix}_flop" : "${prefix}_axi_flop_$number"}]
      if {$port eq "axi_clk"} {
        incr number
      }
      set flop [odb::dbInst_create [block] $flop_master $name]
      [$flop findITerm D] connect $tie_net
      [$flop findITerm CLK] connect $clock_net($port)
      [$flop findITerm RESET_B] connect $reset_net($port)
      [$flop findITerm SCE] connect $scan_enable
      lappend cells $flop
      incr flops
    }
    spare_lay [concat [list $tie] $cells] $x [expr {$y + $::spare_gate_rows * $::row_height}] PLACED
    incr index
  }
  set ::spare_axi $axi
  global_connect
  puts "spares: $flops flops in [llength $places] clusters, on the reset nets [$reset_net(clk) getName] and [$reset_net(axi_clk) getName]"
}

# Create the spare gates of every cluster, inputs tied low and outputs open, fixed in the cluster's lower rows
# They come after the stitch's removal of tie cells and buffers that drive nothing, which would take them too.
proc place_spare_gates {} {
  set gates 0
  set index 0
  foreach place $::spare_places {
    lassign $place region x y
    set prefix [format spare_%02d $index]
    set kinds $::spare_gate_cells
    if {$index in $::spare_axi} {
      set kinds [concat $kinds $::spare_axi_gate_cells]
    }
    set cells {}
    set count [dict create]
    foreach {master_name number} $kinds {
      for {set copy 0} {$copy < $number} {incr copy} {
        set kind [regsub {^sg13g2_} $master_name ""]
        set name ${prefix}_${kind}_[expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
        dict incr count $kind
        lappend cells [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] $name]
      }
    }

    # Tie every input, each tie cell taking at most the fanout limit
    set ties {}
    set loads $::spare_tie_fanout
    set tie_net ""
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {$loads == $::spare_tie_fanout} {
          lassign [spare_tie ${prefix}_tie_[llength $ties]] tie tie_net
          lappend ties $tie
          set loads 0
        }
        $iterm connect $tie_net
        incr loads
      }
    }
    spare_lay [concat $ties $cells] $x $y FIRM
    foreach inst [concat $ties $cells] {
      $inst setDoNotTouch 1
    }
    incr gates [llength $cells]
    incr index
  }
  global_connect
  puts "spares: $gates gates in [llength $::spare_places] clusters"
}
