# Netlist with broken scan chains

source [file join [file dirname [info script]] .. .. flow settings.tcl]

set def_file $env(SCAN_DEF)
set chain_dir $env(SCAN_DIR)
set netlist $env(BAD_NETLIST)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

foreach inst [$block getInsts] {
  set by_name([plain_name $inst]) $inst
}

# Find the flop at a place in a chain, as the chain trace listed it
proc chain_flop {chain place} {
  set list [open $::chain_dir/chain$chain.txt]
  set names [split [string trim [read $list]] \n]
  close $list
  set name [lindex $names $place]
  if {![info exists ::by_name($name)]} {
    puts "bad_scan: chain $chain has no flop $place"
    exit 2
  }
  return $::by_name($name)
}

# Cut chain 2 in its middle, which leaves a scan input open
set cut [chain_flop 2 400]
[$cut findITerm SCD] disconnect
puts "bad_scan: cut the scan input of [plain_name $cut] in chain 2"

# Swap the scan inputs of two neighbours in chain 7, which closes the first on itself and skips it
set first [chain_flop 7 300]
set second [chain_flop 7 301]
set first_pin [$first findITerm SCD]
set second_pin [$second findITerm SCD]
set first_net [$first_pin getNet]
set second_net [$second_pin getNet]
$first_pin disconnect
$second_pin disconnect
$first_pin connect $second_net
$second_pin connect $first_net
puts "bad_scan: swapped the scan inputs of [plain_name $first] and [plain_name $second] in chain 7"

write_verilog $netlist
puts "bad_scan: wrote $netlist"
