# Functional mode of the spare-cell base

# Clocks, ports and case analysis as release 1.0's functional mode
source [file join [file dirname [info script]] func.sdc]

# Clock tree slew
# The tree is built to the limit that sign-off holds at the registers' clock pins, at every pin of both trees.
set_max_transition -clock_path 0.150 [all_clocks]
