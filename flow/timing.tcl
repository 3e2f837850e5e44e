source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [info script]]

set stage $::env(STAGE)
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow_dir/wires.tcl
source $flow_dir/extract.tcl

# PARASITICS
# Routed stages are extracted with the platform's rules, earlier ones estimated from the placement.
if {$stage in {route final}} {
  extract_for_corner timing_${stage}_$::env(MODE)_$corner
} else {
  estimate_parasitics -placement
}

set mode $::env(MODE)
puts [format "TIMING %s %s %s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f setup_end %s hold_end %s" \
  $stage $mode $corner [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
  [sta::total_negative_slack -min] [worst_endpoint max] [worst_endpoint min]]
source $flow_dir/gating.tcl

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
