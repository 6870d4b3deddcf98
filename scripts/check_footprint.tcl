# LEF footprint comparison

# Turn one coordinate into its exact number
# The number is read with scan, because expr would read a leading zero as octal.
proc coordinate {token} {
  if {![regexp {^[-+]?([0-9]+\.?[0-9]*|\.[0-9]+)([eE][-+]?[0-9]+)?$} $token]} {
    error "'$token' is not a number"
  }
  set value [expr {[scan $token %f] + 0.0}]
  regsub {\.0$} $value {} value
  return $value
}

# Turn a RECT or POLYGON statement into the key of its shape
# Either pair of opposite corners names the same rectangle, and a polygon may start at any point and run
# either way round, so each shape is put in one order before it is compared.
proc shape_key {kind tokens} {
  set values [lmap token $tokens {coordinate $token}]
  if {$kind eq "RECT"} {
    if {[llength $values] != 4} {
      error "RECT needs 4 numbers"
    }
    lassign $values x1 y1 x2 y2
    return [list RECT [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
  }
  if {[llength $values] % 2} {
    error "POLYGON needs pairs of numbers"
  }
  set points {}
  foreach {x y} $values {
    lappend points [list $x $y]
  }
  if {[llength $points] > 3 && [lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  if {[llength $points] < 3} {
    error "POLYGON needs 3 or more points"
  }
  set orders {}
  foreach way [list $points [lreverse $points]] {
    for {set start 0} {$start < [llength $way]} {incr start} {
      lappend orders [concat {*}[lrange $way $start end] {*}[lrange $way 0 [expr {$start - 1}]]]
    }
  }
  return [list POLYGON {*}[lindex [lsort $orders] 0]]
}

# Read the block's MACRO from a LEF file
# Each pin holds its direction, its use, its shapes by layer and the number of shape statements read.
# A line of a PORT that is not understood stops the reading, so that no shape is skipped unseen.
proc read_abstract {path} {
  if {[catch {open $path} channel]} {
    error "cannot read $path ($channel)"
  }
  set lines [split [read $channel] \n]
  close $channel

  set macro {}
  set size {}
  set pins [dict create]
  set obstructions 0
  set state outside
  set line_number 0
  foreach line $lines {
    incr line_number
    set text [string trim $line]
    if {$text eq "" || [string index $text 0] eq "#"} {
      continue
    }
    set where "$path line $line_number"
    switch $state {
      outside {
        if {[regexp {^MACRO\s+(\S+)$} $text -> name]} {
          if {$macro ne {}} {
            error "$where: MACRO $name follows MACRO $macro, and the check reads the LEF of one block"
          }
          set macro $name
          set state macro
        }
      }
      macro {
        if {[regexp {^PIN\s+(\S+)$} $text -> pin]} {
          if {[dict exists $pins $pin]} {
            error "$where: pin $pin is given twice"
          }
          dict set pins $pin [dict create direction {} use {} shapes {} statements 0]
          set state pin
        } elseif {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;$} $text -> width height]} {
          if {[catch {list [coordinate $width] [coordinate $height]} size]} {
            error "$where: SIZE not understood ($size)"
          }
        } elseif {$text eq "OBS"} {
          set state obs
        } elseif {$text eq "END $macro"} {
          set state outside
        } elseif {[regexp {^END\M} $text]} {
          error "$where: '$text' inside MACRO $macro"
        }
      }
      pin {
        if {[regexp {^DIRECTION\s+(\S+)\s*;$} $text -> direction]} {
          dict set pins $pin direction $direction
        } elseif {[regexp {^USE\s+(\S+)\s*;$} $text -> use]} {
          dict set pins $pin use $use
        } elseif {$text eq "PORT"} {
          set layer {}
          set state port
        } elseif {$text eq "END $pin"} {
          if {![dict get $pins $pin statements]} {
            error "$where: pin $pin has no shape"
          }
          set state macro
        } elseif {[regexp {^END\M} $text]} {
          error "$where: '$text' inside PIN $pin"
        }
      }
      port {
        if {[regexp {^LAYER\s+(\S+)\s*;$} $text -> layer]} {
          continue
        } elseif {$text eq "END"} {
          set state pin
          continue
        } elseif {![regexp {^(RECT|POLYGON)\s+([^;]*);$} $text -> kind numbers]} {
          error "$where: '$text' in a PORT of pin $pin is not understood"
        }
        if {$layer eq {}} {
          error "$where: $kind of pin $pin before any LAYER"
        }
        if {[catch {shape_key $kind [regexp -all -inline {\S+} $numbers]} key]} {
          error "$where: '$text' in a PORT of pin $pin is not understood ($key)"
        }
        dict set pins $pin shapes $layer $key 1
        dict set pins $pin statements [expr {[dict get $pins $pin statements] + 1}]
      }
      obs {
        if {[regexp {^(RECT|POLYGON)\M} $text]} {
          incr obstructions
        } elseif {$text eq "END"} {
          set state macro
        }
      }
    }
  }

  # Check that the file held one whole block
  if {$state ne "outside"} {
    error "$path ends inside a [string toupper $state] statement"
  }
  if {$macro eq {}} {
    error "$path has no MACRO"
  }
  if {$size eq {}} {
    error "$path has no SIZE in MACRO $macro"
  }
  return [dict create macro $macro size $size pins $pins obstructions $obstructions]
}

# Count the pins of one kind, their distinct shapes and their repeated shape statements
proc count_shapes {pins kind} {
  set pin_count 0
  set shape_count 0
  set statement_count 0
  dict for {pin data} $pins {
    if {([dict get $data use] in {POWER GROUND}) != ($kind eq "supply")} {
      continue
    }
    incr pin_count
    incr statement_count [dict get $data statements]
    dict for {layer shapes} [dict get $data shapes] {
      incr shape_count [dict size $shapes]
    }
  }
  return [list $pin_count $shape_count [expr {$statement_count - $shape_count}]]
}

# Show a few shapes of a list
proc some_shapes {shapes} {
  set shown [join [lrange $shapes 0 3] {; }]
  if {[llength $shapes] > 4} {
    append shown "; and [expr {[llength $shapes] - 4}] more"
  }
  return $shown
}

# Print the verdict line and stop
proc verdict {status text} {
  puts "FOOTPRINT $status: $text"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

# Find the two LEF files
foreach variable {FOOTPRINT_LEF FOOTPRINT_REFERENCE} {
  if {![info exists env($variable)] || [string trim $env($variable)] eq ""} {
    verdict FAIL "$variable is not set"
  }
}
set files [dict create layout $env(FOOTPRINT_LEF) reference $env(FOOTPRINT_REFERENCE)]
puts "footprint: layout $env(FOOTPRINT_LEF)"
puts "footprint: reference $env(FOOTPRINT_REFERENCE)"

# Refuse to compare a file with itself, which would always pass
if {![catch {file stat $env(FOOTPRINT_LEF) layout_stat}] && ![catch {file stat $env(FOOTPRINT_REFERENCE) reference_stat}] &&
    $layout_stat(dev) == $reference_stat(dev) && $layout_stat(ino) == $reference_stat(ino)} {
  verdict FAIL "the layout and the reference are the same file"
}

# Read both abstracts
foreach role {layout reference} {
  if {[catch {read_abstract [dict get $files $role]} abstract]} {
    verdict FAIL "the $role's LEF can't be used: $abstract"
  }
  set $role $abstract
  lassign [dict get $abstract size] width height
  puts "footprint: $role has MACRO [dict get $abstract macro] with SIZE $width by $height"
  foreach kind {signal supply} {
    lassign [count_shapes [dict get $abstract pins] $kind] pin_count shape_count repeated
    puts "footprint: $role has $pin_count $kind pins with $shape_count shapes[expr {$repeated ? ", $repeated of them repeated" : ""}]"
  }
  puts "footprint: $role has [dict get $abstract obstructions] OBS shapes, which are not compared"
}

# Compare the macro names and sizes
set other_faults {}
if {[dict get $layout macro] ne [dict get $reference macro]} {
  puts "footprint: macro FAIL: [dict get $layout macro] in the layout, [dict get $reference macro] in the reference"
  lappend other_faults "the macro name"
}
if {[dict get $layout size] ne [dict get $reference size]} {
  puts "footprint: size FAIL: [join [dict get $layout size] { by }] in the layout,\
    [join [dict get $reference size] { by }] in the reference"
  lappend other_faults "the size"
}

# Compare every pin
set layout_pins [dict get $layout pins]
set reference_pins [dict get $reference pins]
set all_pins [lsort -unique [concat [dict keys $layout_pins] [dict keys $reference_pins]]]
set differing_pins 0
set compared_shapes 0
foreach pin $all_pins {
  set faults {}
  if {![dict exists $layout_pins $pin]} {
    lappend faults "missing from the layout"
  } elseif {![dict exists $reference_pins $pin]} {
    lappend faults "not in the reference"
  } else {
    set here [dict get $layout_pins $pin]
    set there [dict get $reference_pins $pin]

    # Compare direction and use
    foreach property {direction use} {
      set value [dict get $here $property]
      set reference_value [dict get $there $property]
      if {$value ne $reference_value} {
        lappend faults "[string toupper $property] [expr {$value eq {} ? {none} : $value}] in the layout,\
          [expr {$reference_value eq {} ? {none} : $reference_value}] in the reference"
      }
    }

    # Compare the shapes of each layer as sets
    set layers [lsort -unique [concat [dict keys [dict get $here shapes]] [dict keys [dict get $there shapes]]]]
    foreach layer $layers {
      set shapes [expr {[dict exists $here shapes $layer] ? [dict get $here shapes $layer] : {}}]
      set reference_shapes [expr {[dict exists $there shapes $layer] ? [dict get $there shapes $layer] : {}}]
      set only_layout {}
      foreach key [dict keys $shapes] {
        if {![dict exists $reference_shapes $key]} {
          lappend only_layout $key
        }
      }
      set only_reference {}
      foreach key [dict keys $reference_shapes] {
        if {![dict exists $shapes $key]} {
          lappend only_reference $key
        }
      }
      incr compared_shapes [dict size $shapes]
      if {[llength $only_layout] || [llength $only_reference]} {
        set fault "$layer shapes differ, [llength $only_layout] only in the layout ([some_shapes [lsort $only_layout]])"
        append fault " and [llength $only_reference] only in the reference ([some_shapes [lsort $only_reference]])"
        lappend faults $fault
      }
    }
  }
  foreach fault $faults {
    puts "footprint: pin $pin FAIL: $fault"
  }
  if {[llength $faults]} {
    incr differing_pins
  }
}

# Give the verdict
set pin_count [llength $all_pins]
if {$differing_pins || [llength $other_faults]} {
  set text "$differing_pins of $pin_count pins differ"
  foreach fault $other_faults {
    append text ", and $fault differs"
  }
  verdict FAIL $text
}
lassign [dict get $layout size] width height
set signal_pins [lindex [count_shapes $layout_pins signal] 0]
set supply_pins [lindex [count_shapes $layout_pins supply] 0]
verdict PASS "SIZE $width by $height, $pin_count pins ($signal_pins signal, $supply_pins supply) and $compared_shapes shapes equal"
