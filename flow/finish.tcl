source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [info script]]

read_db $build_dir/eco.odb

# FILL CELLS
# Only plain fill cells close the rows here, because decap placed next to routed wires can break Metal1 spacing.
filler_placement -prefix FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# CHECKS
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_antennas
detailed_route -check_only -output_drc $build_dir/final_drc.rpt

write_db $build_dir/final.odb
write_def $build_dir/final.def
set physical_cells {bondpad_70x70 sg13g2_Corner sg13g2_antennanp}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^sg13g2_(Filler\d+|fill_\d+|decap_\d+)$} [$master getName]]} { lappend physical_cells [$master getName] }
  }
}
write_verilog -remove_cells $physical_cells $build_dir/final.v
