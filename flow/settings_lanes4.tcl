# Layout settings of the four-lane derivative

# Floorplan
# The channel between the bank pairs is sized first, for its cells at the region density limit, and with the two
# banks and their pin halos it sets the core's height. The width then follows from the target utilization, rounded
# up to whole sites and rows. Both cell areas were measured on the derivative's first routed layout, whose outline
# came from the estimates of 787,000 and 234,700 um2, and the outline is frozen at 2410.08 x 1485.54 um.
set final_cell_area 780096
set channel_cell_area 206618
set bank_stack_height [expr {2 * 626.70}]
set bank_pin_halo 15.12
set channel_height [expr {$channel_cell_area / ($bank_pair_width * $region_density_limit) + 2 * $bank_pin_halo}]
set core_height [format %.2f [expr {ceil(($bank_stack_height + $channel_height) / $row_height - 1e-6) * $row_height}]]
set core_area [expr {$final_cell_area / $utilization_target + $macro_area}]
set core_width [format %.2f [expr {ceil($core_area / $core_height / $site_width - 1e-6) * $site_width}]]
set west_strip_width [format %.2f [expr {$core_width - $bank_pair_width - $east_strip_width}]]

# Thin out the whole corridor beside each reference macro, not only its first 28.8 um
# Traffic between the register file and the channel passes u_ref0's east side on Metal2 and Metal4. At four
# lanes the lanes' matrix shadows settled in that corridor, between the matrix registers and the lanes, and its
# vertical tracks overflowed in the first global route (11 over, Metal2 at 97%).
set corridor_guide_width [expr {$west_strip_width - 596.48 - 2 * 3.36}]
set corridor_guide_density 25

# Keep the channel's west mouth clear of cells
# Global placement spread the minimum's first level and the last PE columns up to 60 um past the west strip's edge.
set mouth_keepout_width 48.0

# Global placement
# The tracker's cells that global placement leaves in the channel go back into the west strip.
set strip_cell_pattern {^u_tracker\.}

# Clock tree
# The balancing chain at the root of axi_clk drives the tree's first buffers, so it is built of the same strong
# buffer, and its slew stays within the clock-path limit.
set clock_balance_buffer sg13g2_buf_8
set clock_balance_step 0.05
# The routed trees put axi_clk about 0.2 ns later against clk than the placement estimate that the chain is built
# on, so the chain stops with axi_clk's estimate 0.1 ns early, and the routed trees end within 0.05 ns.
set clock_balance_lag 0.1
# The tree builder's wire estimate lies below the slow corner's extracted wires, so the routed trees are mended to
# the clock-path slew limit.
set clock_slew_repair 1
