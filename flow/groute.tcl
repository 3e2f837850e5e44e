source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [info script]]

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow_dir/wires.tcl

# GLOBAL ROUTE
# The route stage's first half, without the SRAM diodes, antenna repair, decap and detailed routing, so that a
# trial is judged on global-route wires in minutes.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $build_dir/groute_congestion.rpt

# TIMING REPAIR
estimate_parasitics -global_routing
puts [format "TIMING groute_before_repair %s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f" $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
layout_repair_failing_setup 0.2
repair_timing -hold -hold_margin 0.1
detailed_placement
global_connect
global_route -congestion_report_file $build_dir/groute_congestion.rpt

# CHECKS
check_placement -verbose
estimate_parasitics -global_routing
puts [format "TIMING groute %s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f setup_end %s" $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min] \
  [worst_endpoint max]]
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/groute.odb
