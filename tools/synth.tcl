# Synthesis of the PDA block

# Take the folder, the lane count, the constraints and the sources from make
lassign $argv out lanes sdc
set sources [lrange $argv 3 end]
set top pda_top
set macros {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

set_thread_count 4

# Read the slow corner, cells first for the units
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the wires of the process
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Bar cells from logic
# Fill, decap and antenna diodes are placed by the layout, and the bus keeper serves no net here.
set_dont_use {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold}
# Delay cells are kept for hold repair.
set_dont_use {sg13g2_dlygate4sd*}
# Latches appear only inside the clock gate cell.
set_dont_use {sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}
# The block has no three-state bus.
set_dont_use {sg13g2_ebufn_* sg13g2_einvn_*}
# Scan flops are swapped in after the floorplan, and every clock gate must take the test enable.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1}

# Keep the registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart for counting, and optimize across them
set_keep_hierarchy -all -across

# Read the design and its functional constraints
read_rtl -top $top -parameter LANES=$lanes $sources
read_sdc -read_dir /opt/signoff $sdc

# Keep every instantiated clock gate
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" u_cell]

# Build with 5% more late derate than sign-off, to leave room for the wires of the layout
set_timing_derate -late 1.10 -cell_delay
puts "synth: building $top with LANES=$lanes"
synthesize -stages $out/stages

# Report against the constraints as written
set_timing_derate -late 1.05 -cell_delay
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage -flat > $out/cells.txt
write_netlist -flat -paths $out/$top.v

# Count cells, area and flops by unit and sub-unit
foreach cell [get_cells *] {
  set path {}
  set named {}
  set scope {}
  foreach part [lrange [split [get_full_name $cell] ./] 0 end-1] {
    lappend scope $part
    if {[string match u_* $part]} {
      lappend path [regsub {_?[0-9]+$} $part {*}]
      lappend named [join $scope .]
    }
  }
  set keys [list [expr {[llength $path] ? [lindex $path 0] : "(top level)"}]]
  if {[llength $path] > 1} {
    set key [join [lrange $path 0 1] .]
    lappend keys $key
    if {![info exists members($key)] || [lsearch -exact $members($key) [lindex $named 1]] < 0} {
      lappend members($key) [lindex $named 1]
    }
  }
  set flop [string match sg13g2_*df* [get_property $cell ref_name]]
  set area [expr {[get_property $cell is_macro] ? 0.0 : [get_property $cell area]}]
  foreach key $keys {
    incr cells($key)
    incr flops($key) $flop
    set areas($key) [expr {[info exists areas($key)] ? $areas($key) + $area : $area}]
  }
}
set channel [open $out/units.txt w]
puts $channel [format "%-28s %9s %8s %12s %7s" unit instances cells cell_um2 flops]
foreach key [lsort [array names cells]] {
  set copies [expr {[info exists members($key)] ? [llength $members($key)] : 1}]
  puts $channel [format "%-28s %9d %8d %12.1f %7d" $key $copies $cells($key) $areas($key) $flops($key)]
}
close $channel
puts "synth: [llength [get_cells *]] cells, unit counts in $out/units.txt"
