# Scan flop swap

source [file join [file dirname [info script]] setup.tcl]
load_stage grid

set db [ord::get_db]
set scan_enable [[[block] findBTerm scan_en] getNet]
array set scan_twin $scan_cell_map

# Replace each flop by its scan twin under the same name
# The twin has two more pins, so the master cannot be swapped in place.
set swapped 0
foreach inst [[block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists scan_twin($master_name)]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create [block] [$db findMaster $scan_twin($master_name)] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops"

# Fail on any flop left without a scan input
set plain 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_*df* [$master getName]] && [$master findMTerm SCD] eq "NULL"} {
    puts "scan: [$inst getName] ([$master getName]) has no scan twin"
    incr plain
  }
}
if {$plain > 0} {
  error "scan: $plain flops remain without scan"
}

global_connect
save_stage scan
