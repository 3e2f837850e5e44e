# FLOORPLAN
# The outline is frozen at what 53% utilization gave the frozen RTL. The floorplan check still measures the
# utilization against the target, so a netlist that outgrows the core is caught.
set target_utilization 0.53
set utilization_tolerance 0.02
set core_width 1994.88
set core_height 1995.84
set core_margin 362.88
set die_side 2721.60
set keepout_side 350.0
set pad_ring_offset 140.0
set core_ring_space 40.0
set macro_edge_gap 4.0
set macro_halo 4.0
# Placement packs the cells to this density within the core's 53%. At 0.63 the layout held 1.3% more cell area
# than at 0.80, in repair buffers on the longer wires; routing at 0.80 still ends without overflow or markers.
set place_density 0.80
set pair_channel_min 70.0

# PADS
# Listed from south to north on the west and east sides, and from west to east on the north and south sides.
set pad_side(west) {IOVSS VSS VDD IOVDD link_clk link_a_valid link_a_data[0] link_a_data[1] link_a_data[2]
  link_a_data[3] link_a_data[4] link_a_data[5] link_a_data[6] link_a_data[7] link_a_data[8] link_a_data[9]
  link_a_data[10] link_a_data[11] link_a_data[12] link_a_data[13] link_a_data[14] link_a_data[15]}
set pad_side(north) {link_b_data[15] link_b_data[14] link_b_data[13] link_b_data[12] link_b_data[11]
  link_b_data[10] link_b_data[9] link_b_data[8] link_b_data[7] link_b_data[6] link_b_data[5] link_b_data[4]
  link_b_data[3] link_b_data[2] link_b_data[1] link_b_data[0] link_b_valid link_shot link_facet VDD VSS IOVDD IOVSS}
set pad_side(east) {VSS VDD IOVSS IOVDD ret_ready ret_valid ret_last ret_data[0] ret_data[1] ret_data[2]
  ret_data[3] ret_data[4] ret_data[5] ret_data[6] ret_data[7] ret_clk VSS VDD}
set pad_side(south) {VDD VSS IOVDD scan_en test_mode spi_sclk spi_cs_n spi_mosi spi_miso clk rst_n IOVSS VSS VDD}

# GRID
set grid_ring_layers {TopMetal1 TopMetal2}
set grid_strap_vertical TopMetal1
set grid_strap_horizontal TopMetal2
set grid_macro_layer Metal5
set grid_macro_width 2.2
set grid_macro_pitch 20.0
set grid_macro_halo 2.0
set grid_strap_width 2.2
set grid_strap_pitch 75.6
set grid_ring_width 10.0
set grid_ring_spacing 5.0
set grid_ring_offset 4.0

# ROUTING
set signal_top_layer Metal5

# SCAN
set scan_chain_count 8

# CLOCK TREES
# The SRAM clock pins lead the registers' by this much (the plan, section Clock trees).
set sram_clock_lead 0.3
# The return port's ready register takes its clock through delay cells on a branch of its own, about this much late
# at the slow corner, so that the ret_ready round trip meets setup at 9.0 ns. The floor is 0.97 ns (the
# specification, section Release 2.0 timing changes), and the register's hold and outgoing paths set the ceiling.
set ready_register {u_core.u_ret_port.u_ret_tx.ready_q*}
set ready_delay_ns 1.5
set ready_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
# Registers of the groups that failed at 9.0 ns in the trial, whose paths area recovery leaves alone.
set timing_groups {
  u_core.u_ret_port.u_ret_tx.ready_q*
  u_core.u_hist_core.g_bank*.u_bank_queue.*
  *.u_collar.*
  u_core.u_hist_core.g_bank*.u_peak_pick.*
  u_core.u_facet_correct.*
}
