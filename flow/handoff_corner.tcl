source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [info script]]
set handoff_dir $build_dir/handoff
set grade_dir $handoff_dir/grade_$::env(GRADE)

read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow_dir/wires.tcl
source $flow_dir/extract.tcl

# PARASITICS
# The wires are the same in both grades, so the second grade reads the first one's extraction.
file mkdir $handoff_dir/spef
if {[file exists $handoff_dir/spef/hummock_$corner.spef]} {
  read_spef $handoff_dir/spef/hummock_$corner.spef
} else {
  extract_for_corner handoff/spef/hummock_$corner
}

# TIMING MODEL
# Only this corner's views are loaded, so that the model carries this corner's delays alone.
file mkdir $grade_dir/lib
write_timing_model -library_name hummock_$corner -cell_name hummock $grade_dir/lib/hummock_$corner.lib
puts [format "MODEL grade %s %s setup_wns_ns %.3f hold_wns_ns %.3f" $::env(GRADE) $corner [sta::worst_slack -max] [sta::worst_slack -min]]
