# Scan shift mode of the spare-cell base

# Clocks, ports and case analysis as release 1.0's shift mode
source [file join [file dirname [info script]] shift.sdc]

# Clock tree slew
set_max_transition -clock_path 0.150 [all_clocks]
