# LAYOUT TOOL OPTIONS
# The flow's scripts keep to OpenROAD's commands. Where the place-and-route tool offers an option of its own that
# the flow relies on, the scripts call one of these procedures, so that the option stays with the tool's files.

# Repair and timing-driven placement give slack beyond the target back for area and power.
proc layout_spend_slack {} {
  set_opt_config -spend_slack 1
}

# Repair leaves the tie cells as the flow's tie step made them: it neither merges nor splits them.
proc layout_keep_ties {} {
  set_opt_config -keep_tie_cells 1
}

# Setup repair changes a few cells at a time on the paths that miss, each change timed, instead of sizing every
# cell of the design together.
proc layout_repair_failing_setup {margin} {
  repair_timing -setup -setup_margin $margin -few_cells
}

# The tree builder builds the clock latency set on pins as skew, and then removes the latency.
proc layout_clock_tree_with_pin_latency {args} {
  clock_tree_synthesis {*}$args -latency_as_skew
}
