# Layout settings of release 1.5's four-lane layout, read after the derivative's

# Floorplan
# The bands place the reference macros, and with them the TopMetal1 supply pins of the footprint. Shared out by
# release 1.5's smaller slave they gave the register file one row less, and a supply pin 7.56 um longer, so they keep
# release 1.3's heights.
set band_heights {223.02 257.04}

# Bit slices
# A band of port registers that a macro cut short was deepened past the band depth into the PE array's first slice
# column, and the legalizer put hold buffers where the two regions overlap.
set port_bands_fitted 1
