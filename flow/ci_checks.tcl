# Constraint and placement checks

source [file join [file dirname [info script]] setup.tcl]
load_stage stitch

set failed 0
proc verdict {name passed detail} {
  puts [format "check %-28s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} {
    incr ::failed
  }
}

# Check that every constraint matches an object
verdict constraints_matched [expr {$sdc_unmatched == 0}] "$sdc_unmatched constraints match nothing"

# Check that every endpoint is timed
estimate_parasitics -placement
tee -variable setup_report {check_setup -verbose}
set unconstrained 0
regexp {There are ([0-9]+) unconstrained endpoints} $setup_report -> unconstrained
verdict endpoints_constrained [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints"
set gaps [regexp -all -line {^Warning: There are} $setup_report]
verdict constraints_complete [expr {$gaps == 0}] "$gaps kinds of gap in check_setup"

# Check that each macro is placed, fixed, on the grid, inside the core and clear of the others
set core [[block] getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [[block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend bad "[$inst getName] not fixed"
  }
  if {$x % $grid || $y % $grid} {
    lappend bad "[$inst getName] off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] outside the core"
  }
  foreach other $macros {
    if {$other ne $inst && [$inst getId] < [$other getId]} {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend bad "[$inst getName] overlaps [$other getName]"
      }
    }
  }
}
verdict macros_legal [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad {; }] : "[llength $macros] macros fixed inside the core"}]

# Check that every supply pin is on its net and each net reaches them all
set loose 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
verdict supply_pins_joined [expr {$loose == 0}] "$loose supply pins on no net"
foreach net {VDD VSS} {
  set joined [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
  verdict grid_$net $joined [expr {$joined ? "all shapes and pins joined" : $message}]
}

if {$failed > 0} {
  puts "check: $failed checks failed"
  exit 1
}
puts "check: all passed"
