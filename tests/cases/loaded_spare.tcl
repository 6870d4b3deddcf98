# Layout with an unused spare gate driving its cluster's tie net

source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $env(SPARE_DEF)
set block [ord::get_db_block]

# Connect the first cluster's NAND output to the net that ties its other inputs
set gate [$block findInst spare_00_nand2_1_0]
if {$gate eq "NULL"} {
  error "loaded_spare: no spare_00_nand2_1_0 in $env(SPARE_DEF)"
}
set tie_net [[$gate findITerm A] getNet]
[$gate findITerm Y] connect $tie_net
puts "loaded_spare: spare_00_nand2_1_0/Y now drives [$tie_net getName]"
write_def $env(BAD_DEF)
