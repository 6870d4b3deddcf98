# Layout settings of the 100 MHz grade

# Scan
# The capture rows are clocked after the other registers, so none of them may be a chain's port register.
lappend chain_inner_patterns {^u_accum\.u_cap[0-9]+\.cap_q}

# Bit slices
# At 10 ns the minimum and the divider no longer fit their band at 60%, and the rest spread into the channel's
# mouth, whose horizontal tracks then overflowed. At 70% they stay in the band.
set minimum_guide_density 70

# Routing estimate
# The channel's mouth carries the west strip's traffic east on Metal3 and Metal5, whose tracks there are full while
# Metal5 over the banks stays nearly empty. The reserves that release 1.0 kept on them, only to keep detailed
# routing short, are given back to global routing.
set route_adjustments {Metal2 0.5 Metal3 0.2 Metal4 0.1 Metal5 0.0}

# Clock tree
# Two delay cells ahead of each capture row's leaf buffer add about 0.38 ns at the slow corner.
set capture_delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1}
