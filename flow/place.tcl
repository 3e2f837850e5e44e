source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [info script]]
source $flow_dir/scan.tcl
source $flow_dir/ties.tcl
source $flow_dir/fanout_trees.tcl

read_db $build_dir/floorplan.odb
read_sdc $::env(SDC_FILE)
source $flow_dir/wires.tcl

# GLOBAL PLACEMENT
# The first placement goes by wire length alone. Timed before their buffers exist, scan_en, the resets and the
# tie nets read slacks of -6 ns, and timing-driven placement then strung repair buffers along them.
global_placement -density $place_density -random_seed 1

# SCAN CHAINS
# Chains are stitched by the first placement. The lockup latches start at their launching flops and are
# legalized with the repair buffers.
scan_stitch_chains $scan_chain_count $build_dir/scan_chains.txt

# TIES AND FANOUT TREES
# Each constant gets tie cells near the pins that it holds, and each wide net a placed buffer tree, before any
# repair sees them.
tie_split_nets
tie_hold
fanout_tree_nets
global_connect

# BUFFERING
# Design repair sizes the trees and mends the slew, load and fanout of the remaining nets.
layout_keep_ties
estimate_parasitics -placement
repair_design
detailed_placement

# TIMING-DRIVEN PLACEMENT
# With every wide net buffered, an incremental timing-driven placement moves and sizes cells for the paths that
# miss, and gives slack beyond the target back for area.
layout_spend_slack
global_placement -incremental -timing_driven -density $place_density -random_seed 1

# LEGALIZATION
detailed_placement

# CHECKS
# Placement must be legal and every supply shape joined. The only endpoints left untimed are the scan enables,
# which this SDC leaves free, and the forwarded clock's own port.
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
set untimed [lmap line [split $unconstrained "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Warning* $pin] || [string match */SCE $pin] || $pin eq "ret_clk"} continue
  set pin
}]
if {[llength $untimed]} {
  error "[llength $untimed] unconstrained endpoints, such as [lrange $untimed 0 4]"
}

# TIMING
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $build_dir/place.odb
write_def $build_dir/place.def
# The netlist leaves out the pad ring's physical cells, which have no function.
set physical_cells {bondpad_70x70 sg13g2_Corner}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match sg13g2_Filler* [$master getName]]} { lappend physical_cells [$master getName] }
  }
}
write_verilog -remove_cells $physical_cells $build_dir/place.v
