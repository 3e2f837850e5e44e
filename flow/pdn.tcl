# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring joins the core supply pads, and the keep-out's obstructions stop the straps at its edge.
define_pdn_grid -name core_grid -voltage_domains CORE -pins [list $grid_strap_vertical $grid_strap_horizontal]
add_pdn_ring -grid core_grid -layers $grid_ring_layers -widths $grid_ring_width -spacings $grid_ring_spacing \
  -core_offsets $grid_ring_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer $grid_strap_vertical -width $grid_strap_width -pitch $grid_strap_pitch \
  -offset [expr {$grid_strap_pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer $grid_strap_horizontal -width $grid_strap_width -pitch $grid_strap_pitch \
  -offset [expr {$grid_strap_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers [list Metal1 $grid_strap_vertical]
add_pdn_connect -grid core_grid -layers [list $grid_strap_vertical $grid_strap_horizontal]

# SRAM GRID
# The SRAMs' supply pins run north-south on Metal4. Metal5 stripes cross them and join the TopMetal1 straps,
# because the core grid alone never reaches them.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo $grid_macro_halo \
  -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer $grid_macro_layer -width $grid_macro_width -pitch $grid_macro_pitch \
  -offset [expr {$grid_macro_pitch / 4}]
add_pdn_connect -grid sram_grid -layers [list Metal4 $grid_macro_layer]
add_pdn_connect -grid sram_grid -layers [list $grid_macro_layer $grid_strap_vertical]

pdngen
