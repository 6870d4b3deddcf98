# Layout with the AXI clock tree made late

source [file join [file dirname [info script]] .. .. flow settings.tcl]

set def_file $env(CLOCK_DEF)
set target $env(LATE_DEF)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $def_file

# Put five delay cells between the axi_clk port and its tree, over 2 ns at the slow corner and 1 ns at the fast
set port [[ord::get_db_block] findBTerm axi_clk]
set box [[lindex [$port getBPins] 0] getBBox]
set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0 - 10.0}]]
for {set index 0} {$index < 5} {incr index} {
  insert_buffer -net [[$port getNet] getName] -buffer_cell sg13g2_dlygate4sd3_1 \
    -buffer_name late_axi_$index -net_name late_axi_$index -location $location
}
puts "late_axi_tree: five delay cells at the root of axi_clk"

# Drop the routed wires of the nets around the delay cells, which no longer end on their pins
set dropped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match late_axi_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
}
puts "late_axi_tree: $dropped routed wires dropped"

write_def $target
puts "late_axi_tree: wrote $target"
