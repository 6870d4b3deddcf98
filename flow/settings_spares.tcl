# Layout settings of the spare-cell base

# Floorplan
# Keep the channel's west mouth clear of cells, as in the four-lane derivative
# The tracker's minimum and divider otherwise spill up to 60 um past the west strip's edge.
set mouth_keepout_width 48.0

# Scan
# Spare cells stand in clusters on a grid over the west strip, the channel and the east strip. A grid cell of
# about 200 um puts every logic cell within about 150 um of a cluster, and the plan derives the count from it.
set spare_pitch 200.0
set spare_regions {west channel east}
set spare_gate_cells {
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_inv_1 2
  sg13g2_a21oi_1 1
  sg13g2_xor2_1 1
  sg13g2_mux2_1 1
  sg13g2_buf_4 1
  sg13g2_dlygate4sd3_1 1
}
set spare_flop_cell sg13g2_sdfrbpq_1
set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 8
# A change that crosses from clk to axi_clk needs two flops and two delay cells for hold against the clock's lag,
# so the clusters over the AXI slave carry them.
set spare_axi_pattern {^u_axi\.}
set spare_axi_share 0.05
set spare_axi_flops 2
set spare_axi_gate_cells {sg13g2_dlygate4sd3_1 1}
# The plan's least counts, which the spare report holds the final layout to
set spare_cluster_minimum 35
set spare_axi_cluster_minimum 4
# A cluster's box: two rows of gates under two rows of flops, clear of every region and keep-out
set spare_cluster_width 36.0
set spare_gate_rows 2
set spare_cluster_rows 4
set spare_search_step 4.8
# Density guides at or under this percentage are kept clear of clusters, as the slice regions are.
set spare_guide_density 50
# A later change may make a spare flop a synchronizer's first stage, which must not end a chain.
lappend chain_inner_patterns {^spare_[0-9]+_(axi_)?flop}

# Bit slices
# The PE array stops 36 um short of the strip's east edge. The wires between the strip's north half and the
# channel come down that edge past the array's last columns, and with the array reaching the edge the gcells at its
# north-east corner needed 118% of their vertical tracks at the first global route.
set pe_east_margin 36.0
# With the minimum held in the west strip its band at 60% sent about 100 of its cells and the last PE columns'
# adders into the channel's mouth, and moved back to the strip's edge they crowded the corner beside u_bank0,
# where the first global route overflowed by 12. At 80% they stay above the PE array.
set minimum_guide_density 80

# Global placement
# The tracker's cells that global placement leaves in the channel go back into the west strip.
set strip_cell_pattern {^u_tracker\.}
# Where a later legalization leaves one in the channel, it goes to the nearest free site in the strip instead.
set strip_return_reach 150.0
# The west strip holds about 63% of its free area in cells once the whole tracker stays in it, and at 0.70 global
# placement spread the divider up to 420 um into the channel. At 0.76 about 580 cells still go back from the
# channel, against about 700. The bands keep release 1.0's sizing, since they place the reference macros and with
# them the supply pins of the footprint.
set global_density 0.76

# Clock tree
# The balancing chain at the root of axi_clk drives the tree's first buffers, so it is built of the same strong
# buffer, and its slew stays within the clock-path limit.
set clock_balance_buffer sg13g2_buf_8
set clock_balance_step 0.05
set clock_balance_lag 0.1
# The tree builder's wire estimate lies below the slow corner's extracted wires, so the routed trees are mended to
# the clock-path slew limit.
set clock_slew_repair 1
