# Layout settings

# Design
set top_module pda_top
set thread_count 8
set build_dir [expr {[info exists env(BUILD_DIR)] ? $env(BUILD_DIR) : "build/pda"}]
set netlist [expr {[info exists env(NETLIST)] ? $env(NETLIST) : "build/pda/synth/pda_top.v"}]
set sdc_file [expr {[info exists env(SDC_FILE)] ? $env(SDC_FILE) : "constraints/func.sdc"}]
set signal_layers Metal2-Metal5
set platform_dir [expr {[info exists env(PLATFORM_DIR)] ? $env(PLATFORM_DIR) : "$env(FLOW_HOME)/platforms/ihp-sg13g2"}]

# Libraries
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set bank_macro RM_IHPSG13_1P_2048x64_c2_bm_bist
set ref_macro RM_IHPSG13_1P_256x48_c2_bm_bist
set macro_lefs [list $platform_dir/lef/$bank_macro.lef $platform_dir/lef/$ref_macro.lef]
set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/${bank_macro}_slow_1p08V_125C.lib \
  $platform_dir/lib/${ref_macro}_slow_1p08V_125C.lib]
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/${bank_macro}_fast_1p32V_m55C.lib \
  $platform_dir/lib/${ref_macro}_fast_1p32V_m55C.lib]
set rc_file $platform_dir/setRC.tcl
set rc_rules $platform_dir/IHP_rcx_patterns.rules
# Capacitance of the slow and fast corners over the nominal extraction
set rc_spread {slow 1.12 fast 0.88}
# Bar the clock gate without test enable, which would break scan, the bus keeper and the cells of later steps.
# The platform bars sg13g2_dfrbp_2 too.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# Floorplan
set site CoreSite
set row_height 3.78
set site_width 0.48
# Size the core from the final layout's cells, with the clock tree, repairs and diodes but without fillers,
# at the target utilization over the core less the six memories and at 1.6:1, rounded up to whole sites and rows.
# The cells were measured on the layout of this outline, which gives 4,887 sites by 388 rows, 2345.76 x 1466.64 um.
set utilization_target 0.53
set aspect_ratio 1.6
set final_cell_area 705243
set macro_area 2108234
set core_area [expr {$final_cell_area / $utilization_target + $macro_area}]
set core_width [format %.2f [expr {ceil(sqrt($core_area * $aspect_ratio) / $site_width - 1e-6) * $site_width}]]
set core_height [format %.2f [expr {ceil($core_width / $aspect_ratio / $row_height - 1e-6) * $row_height}]]
set core_margin_x 7.68
set core_margin_y 7.56
# Cells grow by about this share from the scan netlist through the clock tree and the repairs.
set repair_growth 0.15
# Heights of the west strip's register file and pixel input bands, where a configuration fixes them, in place of
# heights shared out by the units' cells
set band_heights {}
# The bank pair with its keep-outs spans 1576.00 um on the site grid. The east strip keeps 66.08 um, which
# holds the Stokes sum, its FIFO and the output registers at under 50%, and the west strip takes the other
# 703.68 um. That leaves a corridor of 100.48 um beside the reference memories.
set bank_pair_width 1576.00
set east_strip_width 66.08
set west_strip_width [format %.2f [expr {$core_width - $bank_pair_width - $east_strip_width}]]
# Every signal pin in the densest window of a macro's pin edge turns onto a track of its own in the halo.
set pin_escape_window 40.0
set pin_escape_layer Metal3
set macro_obstruction_layers {Metal1 Metal2 Metal3}
# The kit's NBL.c rule keeps 3.2 um of p-well between a memory's buried n-layer and another well.
set macro_well_spacing 3.2
# Cell density, in percent, that global placement keeps beside the reference macros and along the PE array's edges
set guide_density 40
set corridor_guide_width 28.8
set corridor_guide_density $guide_density
# Width of the channel's west end that a configuration keeps clear of cells
set mouth_keepout_width 0

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set pin_min_distance 2
# The pins of each stream stand together in this stretch of the west edge, centred on the stage that takes them
set stream_pin_stretch 60.0
# A released layout whose pins a grade takes over, given by make (none for a release's own layout)
set pin_reference_def [expr {[info exists env(PIN_REFERENCE)] ? $env(PIN_REFERENCE) : ""}]

# Power grid
# The straps are the block's supply pins, so the drop inside the block is the rails' and the via stacks'.
# At this pitch that is about 2.3 mV at 21 mA, leaving nearly all of the 3% to the chip's grid.
set supply_pin_layer TopMetal1
set rail_width 0.44
set strap_m5_width 1.84
set strap_m5_pitch 45.36
set strap_m5_offset 11.34
set strap_tm1_width 2.20
set strap_tm1_pitch 181.44
set strap_tm1_offset 45.36

# Scan
set scan_chain_count 8
set scan_axi_chains 1
set scan_cell_map {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
# First stages of the sync2 and reset_sync instances, which must not end a chain
set synchronizer_patterns {{\.u_sync\.stage1(\$|$)} {u_[a-z]+_reset\.stage1(\$|$)}}
# Flops kept off both ends of every chain, where a grade clocks them apart from the port registers
set chain_inner_patterns {}
# Pitch of the spare cell clusters over the logic regions, where a configuration has them (0 for none)
set spare_pitch 0

# Bit slices
# PE n accumulates the SAD of shift (dx, dy) with n = 5 (dy + 2) + (dx + 2), so its columns run in raster order.
set pe_register_pattern {^u_tracker\.u_pe_([0-9]+)\.acc_q\[([0-9]+)\]}
set pe_count 25
set pe_bits 22
set pe_rows_per_bit 1
# Rows along each long edge of the PE array that global placement keeps at the guide density
set pe_edge_rows 6
set pe_corridor_width 28.8
# Width at the tracker band's east end that the PE array leaves free, where a configuration asks for it
set pe_east_margin 0.0
# The delay line of the tracker's window stands in a region below the PE array, at the slice fill, this far
# below the array's edge rows
set window_pattern {^u_tracker\.u_window\.}
set window_gap 7.56
# Cell density, in percent, that global placement keeps between the PE array and u_ref0, where the 25-way
# minimum and the subpixel divider gather
set minimum_guide_density 60
set lane_register_pattern {^u_accum\.(?:gen_upper\.)?u_lane_([0-9]+)\.(op_sum_q|op_coef_q|stage1_low_q|stage1_high_q|prod_q)\[([0-9]+)\]}
set lane_rows_per_bit 1
set lane_column_width 150.00
set lane_edge_width 28.8
# Share of a slice box that its registers fill
set slice_fill 0.65
set port_register_depth 30.24
set port_register_margin 10.0
set port_register_gap 60.0
set port_register_fill 0.5
# Whether a band of port registers keeps to the band depth, where the PE array's first slice column begins, or is
# deepened where a macro cuts it short
set port_bands_fitted 0

# Global placement
# Cells that a configuration keeps inside the west strip, after global placement and again after its improvement
set strip_cell_pattern {}
# Distance within which those cells, where a later legalization leaves them in the channel, go back to free sites
# (0 for none)
set strip_return_reach 0
# The west strip fills to about 60% once repaired, and the floorplan sizes its bands around this target.
# At 0.62 global placement had no room to keep each unit in its band and split the tracker across u_ref1.
set place_density 0.70
# Density that global placement keeps, where a configuration sets it apart from the one that sizes the bands
set global_density $place_density
set place_seed 1

# Detailed placement
set max_displacement 60

# Routing estimate
# Share of each layer's tracks held back from global routing, heavier low down where the cell pins crowd
# Detailed routing takes seconds on this block, so Metal2 and Metal3 hold back less than the reserves that keep
# it short on larger ones. Metal4 and Metal5 hold no cell pins, and only the supply straps' via stacks block them.
set route_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.1 Metal5 0.1}

# Clock tree
# Liberty allows eight loads on every driver, the tree's own included.
set clock_fanout 8
# Skew that the tree builder may spend on timing, at most
set clock_skew_limit 0.15
set bank_branch_buffer sg13g2_buf_4
# Each buffer at the root of the AXI tree adds about this much latency at the slow corner
set clock_balance_buffer sg13g2_buf_2
set clock_balance_step 0.08
set clock_balance_limit 20
# Lag of axi_clk's estimate behind clk's at which the chain stops, where the routed trees end apart from their estimate
set clock_balance_lag 0.0
# Delay cells in series ahead of each capture row's leaf buffer, where a grade clocks the rows after their banks
set capture_delay_cells {}
set setup_margin 0.0
# The memories' inputs need hold time that the fast corner barely shows, so hold is repaired with margin everywhere.
set hold_margin 0.1

# Clock tree pins over this slew at the slow corner are mended on the routed wires, 5 ps under the constraints'
# clock-path limit, where a layout's settings turn the repair on. The tree's buffers grow in this order.
set clock_slew_repair 0
set clock_slew_target 0.145
set clock_slew_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Routing
# Rounds that thin the cells around gcells that still overflow, to this density in percent, within this margin
set spread_rounds 6
set spread_density 40
set spread_margin 14.4
# Gcells that may still overflow when detailed routing starts
set route_overflow_allowed 0
set antenna_diode sg13g2_antennanp
# Diodes are added below the rules' ratios by this margin, in percent
set antenna_margin 20

# Fill
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}

# ECO
# The reference netlist is compared with the database through buffers and delay cells, up to the registers,
# clock gates and memories, whose names both share. Clock pins are the tree's, and stay as they are.
set eco_buffer_masters {sg13g2_buf_* sg13g2_dlygate4sd*}
# Pairs of these inverters count as wire too.
set eco_inverter_masters {sg13g2_inv_*}
set eco_boundary_masters {sg13g2_*df* sg13g2_dlh* sg13g2_dll* sg13g2_slgcp_* RM_IHPSG13_*}
set eco_register_masters {sg13g2_df*}
set eco_register_sinks {sg13g2_*df*}
set eco_clock_pins {CLK A_CLK}
# Liberty's default fanout limit, which every leaf of the clock trees already reaches
set eco_fanout_limit 8
# Rounds of hold repair and routing after the first route of an edit
set eco_repair_rounds 3

# Checks
# A placed layout lacks the clock tree and the repairs that the outline allows for, so its tolerance is wide.
set utilization_tolerance 0.02
set placed_utilization_tolerance 0.05
set region_density_limit 0.65
set west_strip_minimum 620.0

# Metal ECO
# A metal-only change keeps the masks of Via4 and every layer above it, and routes its nets below them.
set metal_eco_held_layers {Via4 Metal5 TopVia1 TopMetal1}
set metal_eco_layers Metal2-Metal4

# Speed grade
# A speed grade's layout reads its own settings after these, from the files that GRADE_SETTINGS names, in order.
if {[info exists env(GRADE_SETTINGS)]} {
  foreach settings_file $env(GRADE_SETTINGS) {
    source $settings_file
  }
}
