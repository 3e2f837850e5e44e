source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [info script]]

set stage $::env(STAGE)
set mode $::env(MODE)
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow_dir/wires.tcl
source $flow_dir/extract.tcl
extract_for_corner port_timing_${stage}_${mode}_$corner

# PORT PATHS
# The worst setup and hold path from each input and to each output, one line a port, for comparison with the
# sign-off timer's paths.
proc port_slack {direction port delay} {
  set ends [find_timing_paths $direction $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return [list - -] }
  set end [lindex $ends 0]
  return [list [format %.3f [get_property $end slack]] [get_full_name [get_property $end endpoint]]]
}
foreach {direction ports} [list -from [all_inputs] -to [all_outputs]] {
  foreach port [lsort [lmap port $ports { get_full_name $port }]] {
    lassign [port_slack $direction [get_ports $port] max] setup setup_end
    lassign [port_slack $direction [get_ports $port] min] hold hold_end
    puts [format "PORT %s %s %s %s setup_ns %s hold_ns %s hold_end %s" $stage $mode $corner $port $setup $hold $hold_end]
  }
}

source $flow_dir/gating.tcl
