# CLEAR END CROSSINGS
# A facet strobe's fate at the end of a buffer clear is set by two crossings: the releasing write's toggle into
# clk, and dp_accepting into link_clk. For each, the data's arrival at the first synchronizer stage is measured
# against the capturing clock's arrival, both from the clock pins, with the library's setup and hold. The early
# sum bounds how soon the strobe can be taken, the late sum how late it can still be dropped. The crossings'
# exceptions are taken off in this session only, so that the checks show the library's setup and hold.
source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [info script]]
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow_dir/wires.tcl
source $flow_dir/extract.tcl
extract_for_corner clear_end_$corner
unset_path_exceptions -from [get_clocks spi_sclk] -to [get_clocks clk]
unset_path_exceptions -from [get_clocks clk] -to [get_clocks link_clk]

proc library_time {kind pin} {
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  with_output_to_variable text { report_checks -to $pin -path_delay $delay -format full }
  if {![regexp "(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+library $kind time" $text -> value]} {
    error "no library $kind time in the check to [get_full_name $pin]"
  }
  # The report adds the hold time to the required time and subtracts the setup time.
  return [expr {$kind eq "setup" ? -$value : $value}]
}

proc arrival {pin kind} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_${kind}_$edge]
    if {$value eq ""} { error "no $kind $edge arrival at [get_full_name $pin]" }
    lappend values $value
  }
  return [tcl::mathfunc::$kind {*}$values]
}

proc crossing {name capture} {
  set data [get_pins $capture/D]
  set clock [get_pins $capture/CLK]
  if {[llength $data] != 1 || [llength $clock] != 1} { error "no synchronizer flop $capture" }
  set setup [library_time setup $data]
  set hold [library_time hold $data]
  set clock_early [get_property $clock arrival_min_rise]
  set clock_late [get_property $clock arrival_max_rise]
  set early [expr {[arrival $data min] - $clock_late - $hold}]
  set late [expr {[arrival $data max] - $clock_early + $setup}]
  puts [format "CLEAR_END %s %s data_ns %.3f..%.3f clock_ns %.3f..%.3f setup_ns %.3f hold_ns %.3f early_ns %.3f late_ns %.3f" \
    $::corner $name [arrival $data min] [arrival $data max] $clock_early $clock_late $setup $hold $early $late]
  return [list $early $late]
}

lassign [crossing write {u_core.u_spi.u_request_sync.stage1[0]$_DFF_PN0_}] write_early write_late
lassign [crossing accepting {u_core.u_link_fifo.u_accepting_sync.stage1$_DFF_PN0_}] accept_early accept_late
set early [expr {$write_early + $accept_early}]
set late [expr {$write_late + $accept_late}]
puts [format "CLEAR_END %s sum early_ns %.3f late_ns %.3f" $corner $early $late]

# The interface's bounds allow the sums from -EARLY_NS to +LATE_NS.
if {$early < -$::env(EARLY_NS) || $late > $::env(LATE_NS)} {
  error [format "the %s corner's sums %.3f and %.3f ns lie outside -%s..+%s ns" $corner $early $late \
    $::env(EARLY_NS) $::env(LATE_NS)]
}
