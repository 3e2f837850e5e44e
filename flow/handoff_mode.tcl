source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [info script]]
set handoff_dir $build_dir/handoff
set grade_dir $handoff_dir/grade_$::env(GRADE)
set mode $::env(MODE)

read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# CONSTRAINTS AS APPLIED
# The constraints do not change with the corner, so they are written once, from the slow session and before the
# clocks are propagated. OpenROAD's write_sdc dates the file unless told not to.
if {$corner eq "slow"} {
  file mkdir $grade_dir/sdc
  write_sdc -map_hpins -no_timestamp $grade_dir/sdc/hummock_$mode.sdc
}

# TIMING ON THE HAND-OFF PARASITICS
set_propagated_clock [all_clocks]
source $flow_dir/wires.tcl
read_spef $handoff_dir/spef/hummock_$corner.spef

puts [format "TIMING final grade %s %s %s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f" $::env(GRADE) $mode $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
file mkdir $grade_dir/timing
set report $grade_dir/timing/hummock_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
