source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [info script]]

read_db $build_dir/place.odb
read_sdc $::env(SDC_FILE)
source $flow_dir/wires.tcl

estimate_parasitics -placement
set mode $::env(MODE)
puts [format "TIMING %s %s setup_wns_ns %.3f setup_tns_ns %.3f" $mode $corner [sta::worst_slack -max] [sta::total_negative_slack -max]]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
