# Detailed placement

source [file join [file dirname [info script]] setup.tcl]
load_stage stitch

# Drop the density limits that guided global placement
# The legalizer would clear them out and pack their cells against their edges.
foreach blockage [[block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Put a buffer on every data port, which sign-off asks of a block's ports
buffer_ports -inputs -outputs

# Keep the reset ports' buffers
# Setup repair took the one of axi_rst_n out, which left the port on a gate and its synchronizer's flops.
foreach port {rst_n axi_rst_n} {
  foreach iterm [[[[block] findBTerm $port] getNet] getITerms] {
    set_dont_touch [get_cells [[$iterm getInst] getName]]
  }
}

# Repair slew, load and fanout, which builds the buffer tree of scan_en
estimate_parasitics -placement
repair_design

# Repair setup on the placed wires
# The constraints time scan_en from half a period in, so its tree must also be shallow enough.
repair_timing -setup

# Legalize within the slice regions
detailed_placement -max_displacement $max_displacement
improve_placement
keep_in_west_strip
detailed_placement
return_to_west_strip
check_placement -verbose

report_placed_timing "after detailed placement"
report_design_area
save_stage detail 1
