# Power grid

source [file join [file dirname [info script]] setup.tcl]
load_stage pins

# Join the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and the TopMetal1 supply pins
# The rails run parallel to Metal5, so they join TopMetal1 by stacked vias where the straps cross them.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $supply_pin_layer -width $strap_tm1_width -pitch $strap_tm1_pitch \
  -offset $strap_tm1_offset
add_pdn_connect -grid core -layers [list Metal1 $supply_pin_layer]

# Metal5 straps over the macros cross their Metal4 supply stripes
define_pdn_grid -name memories -macro -cells [list $bank_macro $ref_macro] -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch \
  -offset $strap_m5_offset
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers [list Metal5 $supply_pin_layer]

pdngen

# Check that both nets reach every supply pin
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage grid
