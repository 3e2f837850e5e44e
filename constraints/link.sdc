# LINK
# Budgets count at the pad pins against the clock edge at its own pin.
set link_inputs [get_ports {link_a_data[*] link_a_valid link_b_data[*] link_b_valid link_shot link_facet}]
set outside [list -clock link_clk]
set_input_delay {*}$outside -max 4.5 $link_inputs
set_input_delay {*}$outside -min 1.0 $link_inputs

# SCAN-IN BRANCHES
# link_a_data[0] to link_a_data[7] double as the eight scan inputs, and each also drives the SCD pin of its chain's
# first flop. In func and bist scan_en is held low, so every scan flop takes D and no SCD pin reaches a register.
# The scan flop's Liberty gives the SCD arc no SCE condition, so the timer would time these branches against the
# functional bound all the same. The heads are the SCD pins that the eight ports reach, found once the chains are
# stitched, and nothing but those ports reaches them. The equivalence check of the placed, stitched netlist with
# the RTL, under scan_en held at 0, proves that the branches change nothing here; shift times them.
set scan_in_ports [get_ports {link_a_data[0] link_a_data[1] link_a_data[2] link_a_data[3] link_a_data[4]
  link_a_data[5] link_a_data[6] link_a_data[7]}]
# Synthesis reads the RTL, which has no scan flop, and the placement reads this file after the swap to scan flops
# but before their SCD pins are joined. Once the chains are stitched, all eight heads must be found, because a
# missing head would leave its branch timed against the functional bound. An SCD pin that nothing drives is its
# own start point, so a start point of another name shows that the chains are stitched.
set scan_heads {}
set scan_flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]
if {[llength $scan_flops]} {
  foreach pin [get_fanout -from $scan_in_ports -endpoints_only -flat] {
    if {[get_name $pin] eq "SCD"} { lappend scan_heads $pin }
  }
  set scan_stitched 0
  foreach pin [get_fanin -to [get_pins -of_objects $scan_flops -filter "name == SCD"] -startpoints_only -flat] {
    if {[get_name $pin] ne "SCD"} {
      set scan_stitched 1
      break
    }
  }
  if {$scan_stitched && [llength $scan_heads] != 8} {
    error "link.sdc: [llength $scan_heads] scan chain heads found from link_a_data\[0..7\], 8 expected"
  }
}
if {[llength $scan_heads]} {
  # Scan-in branches keep only the bound of the shift period, 40 ns, as a crossing keeps a bound (see above).
  set_max_delay 40.0 -ignore_clock_latency -to $scan_heads
  # Scan-in branches: their hold is left to shift (see above).
  set_false_path -hold -to $scan_heads
}
