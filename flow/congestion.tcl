# Congestion estimate

source [file join [file dirname [info script]] setup.tcl]
load_stage [expr {[info exists env(CONGESTION_STAGE)] ? $env(CONGESTION_STAGE) : "detail"}]

# Route the placement globally, within the signal layers
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
file mkdir $build_dir/reports
global_route -allow_congestion -verbose -congestion_report_file $build_dir/reports/congestion.rpt

# Time the macro paths on the routed wires
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
foreach pins {*u_bank*/A_DOUT* *u_ref*/A_DOUT*} {
  report_checks -path_delay max -corner slow -through [get_pins $pins] -format end -group_path_count 3
}
report_checks -path_delay max -corner slow -group_path_count 10 -format end
