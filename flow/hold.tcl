source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [info script]]

read_db $build_dir/$::env(HOLD_FROM).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow_dir/wires.tcl

# HOLD BY MODE AND CORNER
# The forwarded clock leaves from the root of the core tree, while the return data leaves from its leaves, so
# the return outputs lose hold at the fast corner. Each corner is repaired in a session of its own, because with
# two corners loaded the forwarded clock's latency would mix them. The shift sessions repair the scan inputs,
# whose budgets count from the clk pin ahead of the whole tree.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_connect

check_placement -verbose
estimate_parasitics -placement
puts [format "TIMING cts_hold %s %s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f" $::env(MODE) $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]

write_db $build_dir/$::env(HOLD_TO).odb
