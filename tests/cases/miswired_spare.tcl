# Layout with a used spare wired otherwise than its ECO's definition

source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $env(SPARE_DEF)
set block [ord::get_db_block]

# Swap the two data inputs of the multiplexer that holds the shown value of ERROR.BORDER
set gate [$block findInst spare_19_mux2_1_0]
if {$gate eq "NULL"} {
  error "miswired_spare: no spare_19_mux2_1_0 in $env(SPARE_DEF)"
}
set first [[$gate findITerm A0] getNet]
set second [[$gate findITerm A1] getNet]
if {$first eq "NULL" || $second eq "NULL" || $first eq $second} {
  error "miswired_spare: spare_19_mux2_1_0 has no two distinct data nets in $env(SPARE_DEF)"
}
[$gate findITerm A0] disconnect
[$gate findITerm A1] disconnect
[$gate findITerm A0] connect $second
[$gate findITerm A1] connect $first
puts "miswired_spare: spare_19_mux2_1_0/A0 now on [$second getName], A1 on [$first getName]"
write_def $env(BAD_DEF)
