# Turn outputs of a netlist's top into wires

lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source r]
set text [read $channel]
close $channel

# Drop each port from the header and keep its net
if {![regexp -indices {\mmodule\s} $text found]} {
  error "$source holds no module"
}
set header_start [lindex $found 0]
set header_end [string first ";" $text $header_start]
set header [string range $text $header_start $header_end]
foreach port $ports {
  if {![regsub "(\[(,\]\\s*)$port\\s*,\\s*" $header {\1} header] && ![regsub ",\\s*$port\\s*\\)" $header ")" header]} {
    error "port $port is not in the header of $source"
  }
  if {![regsub -line "^(\\s*)output(\\s+\\\[\[0-9\]+:\[0-9\]+\\\])?\\s+$port\\s*;" $text "\\1wire\\2 $port;" text]} {
    error "port $port has no output declaration in $source"
  }
}
set text "[string range $text 0 [expr {$header_start - 1}]]$header[string range $text [expr {$header_end + 1}] end]"

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "strip_ports: [llength $ports] outputs of $source made wires in $target"
