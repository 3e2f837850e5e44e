source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [info script]]
source $flow_dir/spares.tcl

read_db $build_dir/place.odb
read_sdc $::env(SDC_FILE)
source $flow_dir/wires.tcl

# CLOCK TREES
# The kit's fanout limit of 8 holds on clock nets too, so no sink cluster may hold more than eight.
set_cts_config -sink_clustering_size 8
estimate_parasitics -placement
clock_tree_synthesis -max_skew 0.15

# PORT BUDGETS
# The port delays count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# TIMING REPAIR
# The SRAM inputs need 0.85 to 1.05 ns of hold at the slow corner, so hold is repaired with 0.1 ns in hand.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement

# SPARES
# A grid of 100 um keeps every cell within 150 um of a group, and 2.2% leaves room for the cells that routing
# repair adds.
spare_place_groups 0.022 100.0
detailed_placement
global_connect

# CHECKS
check_placement -verbose
report_clock_skew -digits 3
estimate_parasitics -placement
puts [format "TIMING cts %s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f" $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]

write_db $build_dir/cts_tree.odb
