source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [info script]]
source $flow_dir/scan.tcl

read_db $build_dir/floorplan.odb
read_sdc $::env(SDC_FILE)
source $flow_dir/wires.tcl

# GLOBAL PLACEMENT
set place_density [expr {$target_utilization + 0.1}]
global_placement -timing_driven -density $place_density -random_seed 1

# SCAN CHAINS
# Chains are stitched by the first placement. The lockup latches start at their launching flops and are
# legalized with the repair buffers.
scan_stitch_chains $scan_chain_count $build_dir/scan_chains.txt
global_connect

# BUFFERING
# Resets, scan_en and other wide nets get their buffer trees here, since synthesis leaves them to the layout.
estimate_parasitics -placement
repair_design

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
