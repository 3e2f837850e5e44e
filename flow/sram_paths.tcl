# SRAM PATHS
# The worst setup and hold slack into the SRAMs' inputs (write, address and control paths) and out of their read
# data (read paths), and the SRAM clock pins' arrival against the registers', one mode and corner a session.
source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [info script]]
set stage $::env(STAGE)
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow_dir/wires.tcl
source $flow_dir/extract.tcl
if {$stage in {route final}} {
  extract_for_corner sram_${stage}_$corner
} else {
  estimate_parasitics -placement
}
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set inputs [get_pins -of_objects $srams -filter "direction == input && name !~ *CLK"]
set outputs [get_pins -of_objects $srams -filter "direction == output"]
proc worst {kind args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return "none" }
  return [format "%.3f" [get_property [lindex $paths 0] slack]]
}
set clock_pins [get_pins -of_objects $srams -filter "name =~ *_CLK && name !~ *BIST*"]
set sram_arrival [lmap pin $clock_pins { get_property $pin arrival_max_rise }]
set reg_arrival {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set value [get_property $pin arrival_max_rise]
  if {$value ne ""} { lappend reg_arrival $value }
}
set mean_reg [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$reg_arrival]] / [llength $reg_arrival]}]
puts [format "SRAM %s %s %s write_setup_ns %s write_hold_ns %s read_setup_ns %s read_hold_ns %s sram_clock_ns %.3f..%.3f register_clock_mean_ns %.3f" \
  $stage $::env(MODE) $corner [worst setup -path_delay max -to $inputs] [worst hold -path_delay min -to $inputs] \
  [worst setup -path_delay max -through $outputs] [worst hold -path_delay min -through $outputs] \
  [tcl::mathfunc::min {*}$sram_arrival] [tcl::mathfunc::max {*}$sram_arrival] $mean_reg]
