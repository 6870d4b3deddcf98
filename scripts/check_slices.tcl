# Bit-slice placement check

source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file $env(SLICE_DEF)
set lane_count $env(LANES)
set tracker_columns 25
set tracker_bits 22
set lane_registers {op_sum_q op_coef_q stage1_low_q stage1_high_q prod_q}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
puts "slices: reading $def_file"
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed 0

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc verdict {name problems detail} {
  if {[llength $problems]} {
    set more [expr {[llength $problems] > 6 ? ", and [expr {[llength $problems] - 6}] more" : ""}]
    puts "slices: $name FAIL: [join [lrange $problems 0 5] {; }]$more"
    incr ::failed
  } else {
    puts "slices: $name PASS, $detail"
  }
}

# Read the slice regions from the database
array set region {}
foreach item [$block getRegions] {
  set boxes {}
  foreach box [$item getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set region([$item getName]) $boxes
}
set slice_regions [llength [array names region slice_*]]
puts "slices: [array size region] regions in the database, $slice_regions of them bit slices"

# Collect the sliced registers by name
# Each entry of a slice is its bit, the register's name, its box and its group.
array set slice {}
set lane_widths {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[regexp {^u_tracker\.u_pe_([0-9]+)\.acc_q\[([0-9]+)\]} $name -> column bit]} {
    set key pe$column
  } elseif {[regexp {^u_accum\.(?:gen_upper\.)?u_lane_([0-9]+)\.([a-z0-9_]+)\[([0-9]+)\]} $name -> lane register bit]} {
    if {$register ni $lane_registers} {
      continue
    }
    set key lane$lane
    dict incr lane_widths "$key $register"
  } else {
    continue
  }
  set box [$inst getBBox]
  set group [$inst getGroup]
  lappend slice($key) [list $bit $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    [expr {$group eq "NULL" ? "" : [$group getName]}]]
}
set tracker_registers 0
set lane_pipeline_registers 0
foreach key [array names slice] {
  if {[string match pe* $key]} {
    incr tracker_registers [llength $slice($key)]
  } else {
    incr lane_pipeline_registers [llength $slice($key)]
  }
}
puts "slices: $tracker_registers tracker accumulator registers, $lane_pipeline_registers lane pipeline registers"

proc lane_width {lane register} {
  return [expr {[dict exists $::lane_widths "lane$lane $register"] ? [dict get $::lane_widths "lane$lane $register"] : 0}]
}

# Check that every register of the plan is there once
set problems {}
for {set column 0} {$column < $tracker_columns} {incr column} {
  set bits {}
  if {[info exists slice(pe$column)]} {
    set bits [lsort -integer [lmap entry $slice(pe$column) {lindex $entry 0}]]
  }
  set wanted {}
  for {set bit 0} {$bit < $tracker_bits} {incr bit} {
    lappend wanted $bit
  }
  if {$bits ne $wanted} {
    lappend problems "PE $column holds bits [expr {[llength $bits] ? [join $bits ,] : {none}}]"
  }
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  foreach register $lane_registers {
    set width [lane_width $lane $register]
    set reference [lane_width 0 $register]
    if {$width == 0 || $width != $reference} {
      lappend problems "lane $lane has $width bits of $register, lane 0 has $reference"
    }
  }
}
if {[llength [array names slice lane*]] != $lane_count} {
  lappend problems "[llength [array names slice lane*]] lanes found for $lane_count"
}
verdict registers $problems "$tracker_columns PEs of $tracker_bits bits, $lane_count lanes of\
  [join [lmap register $lane_registers {format "%s %d" $register [lane_width 0 $register]}] {, }] bits"

# Check that each register lies inside the region of its slice and bit, and belongs to its group
proc inside {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach area $boxes {
    lassign $area rx0 ry0 rx1 ry1
    if {$x0 >= $rx0 && $y0 >= $ry0 && $x1 <= $rx1 && $y1 <= $ry1} {
      return 1
    }
  }
  return 0
}

set problems {}
foreach key [lsort -dictionary [array names slice]] {
  foreach entry $slice($key) {
    lassign $entry bit name box group
    set expected slice_${key}_bit$bit
    if {![info exists region($expected)]} {
      lappend problems "$name has no region $expected"
    } elseif {![inside $box $region($expected)]} {
      lappend problems "$name at ([um [lindex $box 0]], [um [lindex $box 1]]) lies outside $expected"
    } elseif {$group ne $expected} {
      lappend problems "$name is not in group $expected"
    }
  }
}
verdict regions $problems "[expr {$tracker_registers + $lane_pipeline_registers}] registers inside their bit regions and groups"

# Check that each slice's regions form one column, and that the PE columns run west to east in raster order
proc column_span {key} {
  set low -1e12
  set high 1e12
  foreach name [array names ::region slice_${key}_bit*] {
    foreach area $::region($name) {
      lassign $area x0 y0 x1 y1
      set low [expr {max($low, $x0)}]
      set high [expr {min($high, $x1)}]
    }
  }
  return [list $low $high]
}

set problems {}
set previous ""
foreach key [lsort -dictionary [array names slice]] {
  lassign [column_span $key] low high
  if {$low >= $high} {
    lappend problems "the regions of $key share no column"
    continue
  }
  if {[string match pe* $key]} {
    if {$previous ne "" && $low < [lindex $previous 1]} {
      lappend problems "$key at [um $low] um does not stand east of [lindex $previous 0]"
    }
    set previous [list $key $high]
  }
}
verdict columns $problems "each slice in one column, PE 0 to [expr {$tracker_columns - 1}] from west to east"

# Check bit order inside each slice: every register of bit b + 1 lies above every register of bit b
set problems {}
foreach key [lsort -dictionary [array names slice]] {
  array unset lowest
  array unset highest
  foreach entry $slice($key) {
    lassign $entry bit name box
    set y0 [lindex $box 1]
    set lowest($bit) [expr {[info exists lowest($bit)] ? min($lowest($bit), $y0) : $y0}]
    set highest($bit) [expr {[info exists highest($bit)] ? max($highest($bit), $y0) : $y0}]
  }
  foreach bit [lsort -integer [array names lowest]] {
    set next [expr {$bit + 1}]
    if {[info exists lowest($next)] && $lowest($next) <= $highest($bit)} {
      lappend problems "$key bit $next at [um $lowest($next)] um is not above bit $bit at [um $highest($bit)] um"
    }
  }
}
verdict bit_order $problems "bit 0 at the bottom of every slice, rising"

if {$failed} {
  puts "SLICES FAIL: $failed of 4 checks"
  exit 1
}
puts "SLICES PASS: every sliced register in its region, in bit order"
