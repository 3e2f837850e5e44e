source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [info script]]
source $flow_dir/spares.tcl

read_db $build_dir/place.odb
read_sdc $::env(SDC_FILE)
source $flow_dir/wires.tcl

# CLOCK TREES
# The kit's fanout limit of 8 holds on clock nets too, so no sink cluster may hold more than eight. Every drive
# of buffer and inverter stays in the list, because the small ones are what balances short branches.
set_cts_config -sink_clustering_size 8 \
  -buf_list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
    sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
estimate_parasitics -placement
# The builder's own rule is left off, because every trunk gets the rule below. The buffer distance is left to the
# builder, since 200 um took the tree from 17 to 44 levels.
# The SRAM clock pins are given a latency of -sram_clock_lead before the tree is built, so that the tree clocks the
# SRAMs that much ahead of the registers. Their inputs then need that much less hold, which their 0.8 to 1.0 ns
# of library hold time at the slow corner made the largest call for hold cells; the read paths gain the same time
# and the write paths lose it.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"]
set_clock_latency -$sram_clock_lead $sram_clock_pins
layout_clock_tree_with_pin_latency -max_skew 0.15 -apply_ndr none

# READY REGISTER BRANCH
# Delay cells go between the ready register and its leaf net until its clock is ready_delay_ns later than the
# tree gives it, the longest cell first that does not pass the target by more than 0.05 ns. They are kept from
# every later repair, resizing and buffer removal.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ready_clock_pin [get_pins -of_objects [get_cells $ready_register] -filter "is_clock"]
if {[llength $ready_clock_pin] != 1} { error "ready register clock pin: [llength $ready_clock_pin] found" }
set ready_base [get_property $ready_clock_pin arrival_max_rise]
set ready_delay 0.0
set ready_cells {}
set ready_nets {}
while {$ready_delay < $ready_delay_ns - 0.05} {
  set index [expr {[llength $ready_cells] + 1}]
  insert_buffer -load_pins [get_full_name $ready_clock_pin] -buffer_cell [lindex $ready_delay_cells 0] \
    -buffer_name ready_delay_$index -net_name ready_delay_net_$index
  set net [get_nets -of_objects $ready_clock_pin]
  set name [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
  lappend ready_nets [get_full_name $net]
  foreach master $ready_delay_cells {
    replace_cell [get_cells $name] $master
    estimate_parasitics -placement
    set delay [expr {[get_property $ready_clock_pin arrival_max_rise] - $ready_base}]
    if {$delay <= $ready_delay_ns + 0.05} break
  }
  lappend ready_cells $name
  set ready_delay $delay
  puts [format "READY cell %s %s delay_ns %.3f" $name $master $ready_delay]
}
set_dont_touch [get_cells $ready_cells]
set_dont_touch [get_nets $ready_nets]
puts [format "READY delay_ns %.3f cells %d" $ready_delay [llength $ready_cells]]

# CLOCK TRUNKS
# A clock net whose pins span more than a fifth of the 2 mm core is a trunk, and trunks are routed at double
# spacing to keep coupling off them. Double width is left out, because it was applied after the tree had been
# balanced for single width, which raised the routed skew at the slow corner by 50 ps.
set trunk_span 400.0
create_ndr -name clock_trunk -spacing {Metal2:Metal5 *2}
set trunks 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] < 2} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  if {$span > $trunk_span} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "CLOCK trunk_nets $trunks"

# PORT BUDGETS
# The port delays count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# TIMING REPAIR
# Setup is repaired to 0.2 ns on the paths that miss it, so that the functional paths keep release 1.0's 0.185 ns at
# sign-off. Hold is repaired with 0.1 ns in hand.
estimate_parasitics -placement
layout_repair_failing_setup 0.2
# Slack beyond 0.25 ns is then given back for power and area: cells are sized down and buffers taken out. The cells
# on paths into the groups that failed at 9.0 ns in the trial, with up to 1 ns of slack, are held out of it.
set recovery_held {}
foreach pattern $timing_groups {
  set pins [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input && !is_clock"]
  if {![llength $pins]} { error "timing group $pattern: no register inputs" }
  foreach path [find_timing_paths -path_delay max -to $pins -slack_max 1.0 -group_path_count 100000 \
                  -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell]} { dict set recovery_held [get_full_name $cell] 1 }
    }
  }
}
set recovery_held [get_cells [dict keys $recovery_held]]
set_dont_touch $recovery_held
puts "RECOVERY held_cells [llength $recovery_held]"
repair_timing -recover_power 100 -setup_margin 0.25
unset_dont_touch $recovery_held
set_dont_touch [get_cells $ready_cells]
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
