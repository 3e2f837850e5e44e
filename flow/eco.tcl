source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [info script]]

read_db $build_dir/$::env(ECO_FROM).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow_dir/wires.tcl
source $flow_dir/extract.tcl

# PARASITICS
extract_for_corner eco_$::env(ECO_TO)

set mode $::env(MODE)
set repair $::env(ECO_REPAIR)
# A last setup round (setup_last) runs only where setup misses its margin: each round reroutes every net whose pins
# changed or moved, and a round with no path to repair once took 0.17 ns from the worst path that way.
set always_run [expr {$repair eq "setup"}]
if {$repair eq "setup_last"} { set repair setup }
set margin $::env(ECO_MARGIN)
set check [expr {$repair eq "setup" ? "max" : "min"}]

# Port paths are repaired too: since the flow reads the kit's I/O Liberty and the LEF's cut resistances, its port
# slacks agree with sign-off's within 20 ps. The port nets themselves stay as they are (see below).
proc report_stage {name} {
  puts [format "TIMING %s %s %s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f setup_end %s hold_end %s" \
    $name $::mode $::corner [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
    [sta::total_negative_slack -min] [worst_endpoint max] [worst_endpoint min]]
}
report_stage eco_before
# The setup session also mends slew and capacitance on the extracted wires, so it always runs. The port nets
# end on the bond pads, which the flow's views time apart from sign-off, and are left alone.
if {[sta::worst_slack -$check] >= $margin && !$always_run} {
  puts "ECO $mode $corner $repair nothing to repair"
  write_db $build_dir/$::env(ECO_TO).odb
  exit
}
report_checks -path_delay $check -group_path_count 5 -digits 3

# NETS BEFORE
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}
proc inst_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
foreach inst [$block getInsts] {
  set state_before([$inst getName]) [inst_state $inst]
}

# ROOM FOR BUFFERS
# Decap fills the rows before routing, so the decap cells around each failing endpoint make room for the
# hold buffers.
set room 20.0
set removed 0
set dbu [$block getDbUnitsPerMicron]
foreach path_end [find_timing_paths -path_delay $check -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
  set endpoint [sta::sta_to_db_inst [[get_property $path_end endpoint] instance]]
  if {$endpoint eq "NULL"} continue
  set box [$endpoint getBBox]
  set reach [expr {int($room * $dbu)}]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} continue
    set near [$inst getBBox]
    if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} continue
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "ECO $mode $corner decap_removed $removed"

# REPAIR
# Only new and resized cells may move, so every other placed cell is locked while they are legalised.
global_route -start_incremental
if {$repair eq "setup"} {
  set port_nets [get_nets -of_objects [concat [all_inputs] [all_outputs]]]
  set_dont_touch $port_nets
  # The test inputs are constant under case analysis, which leaves their nets without a slew, and sign-off's
  # slew check still judges them (test_mode's pad reached 1.36 ns into six scan output muxes across the die).
  # Design repair therefore runs with them free, and their case analysis is restored for the timing repair.
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  repair_timing -setup -setup_margin $margin -skip_pin_swap
  unset_dont_touch $port_nets
} else {
  repair_timing -hold -hold_margin $margin
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists state_before($name)] &&
      $state_before($name) eq [inst_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# WIRES OF CHANGED NETS
# A net is rerouted if its pins changed, or if a cell on it was resized or moved.
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists state_before($name)] || $state_before($name) ne [inst_state $inst]} {
    lappend changed_cells $inst
  }
}
set touched {}
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
puts "ECO $mode $corner cells_changed [llength $changed_cells]"
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[info exists pins_before($name)] && $pins_before($name) eq [net_pins $net] && ![dict exists $touched $name]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO $mode $corner nets_rerouted $rerouted"
global_route -end_incremental
global_connect

# ROUTE
detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
check_antennas
check_placement -verbose

extract_for_corner eco_$::env(ECO_TO)
report_stage eco_after
write_db $build_dir/$::env(ECO_TO).odb
