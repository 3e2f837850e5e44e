source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [info script]]

set stage $::env(STAGE)
set mode $::env(MODE)
read_db $build_dir/$stage.odb
# Before the tree the clocks are ideal and the port budgets count from the clock pins, as in placement.
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
source $flow_dir/wires.tcl

# PARASITICS
# The database keeps no global routes, so a global-route stage is routed again with the route stage's
# adjustments before its wires are estimated.
if {$stage eq "groute"} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  global_route
  estimate_parasitics -global_routing
} elseif {$stage in {route eco final}} {
  source $flow_dir/extract.tcl
  extract_for_corner trial_${stage}_$corner
} else {
  estimate_parasitics -placement
}

puts [format "TIMING %s %s %s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f setup_end %s hold_end %s" \
  $stage $mode $corner [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
  [sta::total_negative_slack -min] [worst_endpoint max] [worst_endpoint min]]
source $flow_dir/gating.tcl

proc pin_name {pin} { return [get_full_name $pin] }
# The capture clock's arrival comes from the timer's path. The launch clock's is read at the starting cell's
# clock pins, late for setup and early for hold, and a port has none.
proc capture_clock {path} { return [expr {[$path target_clk_delay] * 1e9}] }
proc launch_clock {path delay} {
  set start [get_property $path startpoint]
  if {[get_ports -quiet [get_full_name $start]] ne ""} { return "" }
  set clock_pins [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"]
  set arrivals {}
  foreach pin $clock_pins {
    set value [get_property $pin arrival_${delay}_rise]
    if {$value ne ""} { lappend arrivals $value }
  }
  if {![llength $arrivals]} { return "" }
  return [format %.3f [expr {$delay eq "max" ? [tcl::mathfunc::max {*}$arrivals] : [tcl::mathfunc::min {*}$arrivals]}]]
}
# The forwarded clock's network delay at port ret_clk, as the ret_ready path counts it.
proc forwarded_clock {delay} {
  with_output_to_variable text { report_checks -from [get_ports ret_ready] -path_delay $delay -digits 3 }
  set latency 0.0
  regexp {([0-9.]+) +[0-9.]+ +clock network delay \(propagated\)} $text -> latency
  return $latency
}

# UNITS
# Endpoints are sorted into the RTL's units by instance name. A register's bits, and the banks' copies, form
# one group.
set unit_patterns {
  {^u_core\.u_link_rx\.} link_rx
  {^u_core\.u_link_fifo\.} link_fifo
  {^u_core\.u_facet_correct\.} facet_correct
  {^u_core\.u_shot_seq\.} shot_seq
  {^u_core\.u_hist_core\.u_write_xbar\.} write_xbar
  {\.u_bank_queue\.} bank_queue
  {\.u_hist_bank\.} hist_bank
  {\.u_peak_pick\.} peak_pick
  {^u_core\.u_hist_core\.u_readout\.} readout
  {^u_core\.u_ret_port\.u_ret_fifo\.} ret_fifo
  {^u_core\.u_ret_port\.} ret_port
  {^u_core\.u_spi\.} spi_slave
  {^u_core\.u_reg_file\.} reg_file
  {^u_core\.u_mbist\.} mbist
  {^u_core\.u_perf\.} perf_monitor
  {^u_core\.u_clk_rst\.} clk_rst
  {^u_core\.u_hist_core\.} hist_core
  {^u_core\.} core
  {/} top
}
proc unit_of {name} {
  foreach {pattern unit} $::unit_patterns {
    if {[regexp $pattern $name]} { return $unit }
  }
  return port
}
proc group_of {name} {
  regsub {\$_[A-Za-z0-9_]*_/} $name {/} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub -all {(g_bank|u_bank)[0-9]+} $name {\1*} name
  return $name
}

# ENDPOINTS BY UNIT
# The worst path to every timed endpoint is written to a table with its launch and capture clock arrival. The
# units and the failing groups are summed from the same paths.
set csv [open $build_dir/trial_${stage}_${mode}_${corner}.csv w]
puts $csv "delay,slack_ns,unit,group,endpoint,startpoint,launch_clock_ns,capture_clock_ns,arrival_ns,points"
foreach delay {max min} {
  array unset unit_count
  array unset unit_failing
  array unset unit_worst
  array unset unit_end
  array unset unit_tns
  array unset group_failing
  array unset group_worst
  set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6]
  foreach path $paths {
    set slack [get_property $path slack]
    set end [pin_name [get_property $path endpoint]]
    set unit [unit_of $end]
    set group [group_of $end]
    set points [get_property $path points]
    set last [lindex $points end]
    puts $csv [format "%s,%.3f,%s,%s,%s,%s,%s,%.3f,%.3f,%d" $delay $slack $unit $group $end \
      [pin_name [get_property $path startpoint]] [launch_clock $path $delay] [capture_clock $path] \
      [get_property $last arrival] [llength $points]]
    incr unit_count($unit)
    if {![info exists unit_worst($unit)] || $slack < $unit_worst($unit)} {
      set unit_worst($unit) $slack
      set unit_end($unit) $end
    }
    if {![info exists unit_tns($unit)]} { set unit_tns($unit) 0.0 }
    if {![info exists unit_failing($unit)]} { set unit_failing($unit) 0 }
    if {$slack < 0} {
      incr unit_failing($unit)
      set unit_tns($unit) [expr {$unit_tns($unit) + $slack}]
      incr group_failing($unit,$group)
      if {![info exists group_worst($unit,$group)] || $slack < $group_worst($unit,$group)} {
        set group_worst($unit,$group) $slack
      }
    }
  }
  set kind [expr {$delay eq "max" ? "setup" : "hold"}]
  foreach unit [lsort [array names unit_count]] {
    puts [format "UNIT %s %s %s %s %s endpoints %d failing %d worst_ns %.3f tns_ns %.3f worst_end %s" $stage $mode \
      $corner $kind $unit $unit_count($unit) $unit_failing($unit) $unit_worst($unit) $unit_tns($unit) $unit_end($unit)]
  }
  foreach key [lsort [array names group_failing]] {
    lassign [split $key ,] unit group
    puts [format "GROUP %s %s %s %s %s %s failing %d worst_ns %.3f" $stage $mode $corner $kind $unit $group \
      $group_failing($key) $group_worst($key)]
  }
}
close $csv

# RETURN READY
# The round trip from the forwarded clock's pin through the receiver and back into the ready register, with the
# register's clock arrival and its own outgoing paths, which lose whatever its clock is delayed by.
foreach delay {max min} {
  set path [lindex [find_timing_paths -from [get_ports ret_ready] -path_delay $delay -group_path_count 1] 0]
  if {$path eq ""} { error "no $delay path from ret_ready" }
  set ready_slack($delay) [get_property $path slack]
  set ready_end [get_property $path endpoint]
  set ready_clock($delay) [capture_clock $path]
  set ret_clock($delay) [forwarded_clock $delay]
  report_checks -from [get_ports ret_ready] -path_delay $delay -format full_clock_expanded -digits 3
}
set ready_cell [get_cells -of_objects $ready_end]
set onward [lindex [find_timing_paths -from $ready_cell -path_delay max -group_path_count 1] 0]
set onward_slack [expr {$onward eq "" ? "none" : [format %.3f [get_property $onward slack]]}]
set onward_end [expr {$onward eq "" ? "none" : [pin_name [get_property $onward endpoint]]}]
puts [format "READY %s %s %s setup_ns %.3f hold_ns %.3f register %s clock_setup_ns %.3f clock_hold_ns %.3f ret_clk_setup_ns %.3f ret_clk_hold_ns %.3f onward_setup_ns %s onward_end %s" \
  $stage $mode $corner $ready_slack(max) $ready_slack(min) [get_full_name $ready_cell] $ready_clock(max) $ready_clock(min) \
  $ret_clock(max) $ret_clock(min) $onward_slack $onward_end]

# BANK SRAM READS
# Each 1024x64 SRAM's worst path from its clock through its read data, with the clock-to-output arc as timed,
# and the SRAM clock pin's arrival against the clock arrival of the read registers behind it.
foreach sram [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_1024x64_c2_bm_bist"] {
  set outputs [get_pins -of_objects $sram -filter "direction == output"]
  set paths [find_timing_paths -through $outputs -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} { error "no read path from [get_full_name $sram]" }
  set worst [lindex $paths 0]
  set sram_clock [launch_clock $worst max]
  set access [expr {[get_property [lindex [get_property $worst points] 0] arrival] - $sram_clock}]
  set register_clocks [lmap path $paths { capture_clock $path }]
  puts [format "READ %s %s %s %s setup_ns %.3f access_ns %.3f sram_clock_ns %.3f register_clock_ns %.3f..%.3f end %s" \
    $stage $mode $corner [get_full_name $sram] [get_property $worst slack] $access $sram_clock \
    [tcl::mathfunc::min {*}$register_clocks] [tcl::mathfunc::max {*}$register_clocks] \
    [pin_name [get_property $worst endpoint]]]
}

# SRAM INPUTS AND THEIR HOLD CELLS
# The worst setup and hold path into each SRAM's inputs, with the cells that hold repair put on each path
# (named hold*, mostly delay cells) and their delay as timed.
proc hold_cells {path} {
  set count 0
  set total 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$previous ne "" && [string match hold* $cell] \
      && $cell eq [get_full_name [get_cells -of_objects [get_property $previous pin]]]} {
      incr count
      set total [expr {$total + [get_property $point arrival] - [get_property $previous arrival]}]
    }
    set previous $point
  }
  return [list $count $total]
}
foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set inputs [get_pins -of_objects $sram -filter "direction == input && name !~ *CLK"]
  set result {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths -to $inputs -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      lappend result none - 0 0.0
      continue
    }
    lappend result [format %.3f [get_property $path slack]] [lindex [split [pin_name [get_property $path endpoint]] /] end] \
      {*}[hold_cells $path]
  }
  puts [format "INPUT %s %s %s %s %s setup_ns %s setup_pin %s setup_hold_cells %d %.3f hold_ns %s hold_pin %s hold_hold_cells %d %.3f" \
    $stage $mode $corner [get_full_name $sram] [get_property $sram ref_name] {*}$result]
}
set hold_cell_list [get_cells hold*]
puts [format "HOLD %s %s %s hold_cells %d delay_cells %d" $stage $mode $corner [llength $hold_cell_list] \
  [llength [get_cells -hierarchical -filter "ref_name =~ sg13g2_dly*"]]]

# The hold cells before the SRAM inputs, by SRAM, with the worst setup path through any of them and the delay
# that the hold cells on that path take.
set sram_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
  -filter "direction == input && name !~ *CLK"]
array unset held
foreach cell $hold_cell_list {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set path [lindex [find_timing_paths -through $output -to $sram_inputs -path_delay max -group_path_count 1] 0]
  if {$path eq ""} continue
  set sram [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
  incr held_count($sram)
  if {![info exists held($sram)] || [get_property $path slack] < [get_property $held($sram) slack]} {
    set held($sram) $path
  }
}
foreach sram [lsort [array names held]] {
  lassign [hold_cells $held($sram)] count total
  puts [format "HELD %s %s %s %s hold_cells %d worst_setup_ns %.3f pin %s path_hold_cells %d path_hold_ns %.3f" \
    $stage $mode $corner $sram $held_count($sram) [get_property $held($sram) slack] \
    [lindex [split [pin_name [get_property $held($sram) endpoint]] /] end] $count $total]
}

# CLOCK GATES
# The ten worst setup checks at the gates' enables, with the register that launches each.
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] -filter "name == GATE"]
foreach path [find_timing_paths -path_delay max -to $gate_enables -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  puts [format "GATE %s %s %s setup_ns %.3f gate %s start %s" $stage $mode $corner [get_property $path slack] \
    [pin_name [get_property $path endpoint]] [pin_name [get_property $path startpoint]]]
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
