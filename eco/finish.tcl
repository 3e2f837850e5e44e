source [file join [file dirname [info script]] .. flow setup.tcl]
set eco_dir $::env(ECO_DIR)

read_def $eco_dir/spliced.def

# CHECKS
# The same checks as release 1.2's last stage, on the whole layout with the spliced wires.
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_antennas -report_file $eco_dir/final_antenna.rpt
detailed_route -check_only -output_drc $eco_dir/final_drc.rpt

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
set physical_cells {bondpad_70x70 sg13g2_Corner sg13g2_antennanp}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^sg13g2_(Filler\d+|fill_\d+|decap_\d+)$} [$master getName]]} { lappend physical_cells [$master getName] }
  }
}
write_verilog -remove_cells $physical_cells $eco_dir/final.v
