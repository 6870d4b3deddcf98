# Layout tool hooks

# Route a copy of the global placement and report where it crowds
proc hook_after_global_placement {} {
  set clean [check_routability -allow_congestion]
  puts "hook: routability after global placement: [expr {$clean ? "clean" : "congested"}]"
}

# Leave out the buffers against switching neighbours, which no limit of the block asks for
# The setting is kept in the database, so every later stage goes without them too.
proc hook_before_clock_tree {} {
  set_signoff_parts -noise_cures 0
}

# Bound the skew that the tree builder may spend on timing
proc options_clock_tree_synthesis {} {
  return [list -max_skew $::clock_skew_limit]
}

# Pad only the hold ends that miss the margin, so that an ECO leaves the others as they were signed off
proc options_repair_timing_hold {} {
  return [list -hold_missed_only]
}
