source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [info script]]

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow_dir/wires.tcl

# SRAM ANTENNAS
# The SRAM abstracts carry no antenna values, so the router's check passes nets into them that break the rule in
# the layout. Every SRAM input that no tie cell holds gets a diode beside it. The gates that an SRAM output drives
# are left to antenna repair: the router knows their gate areas and lacks only the SRAM driver's diffusion, which
# would protect them, so its check can only report too much there.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {block master net x y name} {
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}
# A net that a tie cell drives is held by the tie's own diffusion, and gets no diode.
proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [tie_driven $net] || ![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]] x y }
    add_diode $block $diode_master $net $x $y sram_diode_$diodes
    incr diodes
  }
}
puts "ANTENNA sram_diodes $diodes"
detailed_placement
global_connect

# GLOBAL ROUTE
# Metal2 and Metal3 carry most of the pin access, so they keep the larger share of their tracks back for the
# detailed router.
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
global_route -congestion_report_file $build_dir/groute_congestion.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas
detailed_placement
global_connect

# CHECKS
check_placement -verbose
estimate_parasitics -global_routing
puts [format "TIMING groute %s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f" $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# DECAP
# Decap goes in before detailed routing, where it can still break no wire.
source $flow_dir/decap.tcl
decap_fill_rows {sg13g2_decap_8 sg13g2_decap_4}
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
check_antennas

write_db $build_dir/route.odb
write_def $build_dir/route.def
