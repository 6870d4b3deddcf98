# Layout tool hooks

# Route a copy of the global placement and report where it crowds
proc hook_after_global_placement {} {
  set clean [check_routability -allow_congestion]
  puts "hook: routability after global placement: [expr {$clean ? "clean" : "congested"}]"
}
