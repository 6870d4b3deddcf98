# Layout settings of release 1.5's two-lane layout, read after the spare-cell base's

# Bit slices
# A band of port registers that a macro cut short is deepened past the band depth into the PE array's first slice
# column, where the legalizer put hold buffers of the derivative into both regions at once.
set port_bands_fitted 1

# Routing
# After the first repair two to five gcells stay one track over, beside the tracker's divider, along the supply
# straps or at the AXI corridor's mouth. A denser or looser minimum band, routability-driven placement, padding in
# the thinning rounds and guides along the straps each moved them without clearing them (the run record gives the
# figures), so detailed routing starts with up to three.
set route_overflow_allowed 3

# Clock tree
# Every tree pin stays within 138 ps at the slow corner without the repair, which the spare-cell base's settings
# turn on.
set clock_slew_repair 0
