lassign $argv out_dir top
set sources [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# LIBRARIES
# Views come from the flow platform where it has them, as in the layout and sign-off. The standard cells come
# first, since the first library sets the units, and the macros last.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
proc view_file {name kit_folder} {
  set platform_file $::platform_dir/[expr {[string match *.lef $name] ? "lef" : "lib"}]/$name
  if {[file exists $platform_file]} { return $platform_file }
  return $::kit/$kit_folder/$name
}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
read_liberty [view_file sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_stdcell/lib]
read_liberty [view_file sg13g2_io_slow_1p08V_3p0V_125C.lib sg13g2_io/lib]
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty [view_file ${macro}_slow_1p08V_125C.lib sg13g2_sram/lib]
}
read_lef [view_file sg13g2_tech.lef sg13g2_stdcell/lef]
read_lef [view_file sg13g2_stdcell.lef sg13g2_stdcell/lef]

# Input pads mapped as buffers break placement. Scan flops, lockup latches and delay cells come from the
# layout, and clock gates, pads and physical cells are instantiated by hand. sg13g2_dfrbp_2 is barred as in
# the flow platform's own list.
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
  sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*}

# REGISTERS
# Registers keep their names and polarity, because the RTL structure check pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$sources
link_design $top

# Instantiated pads, SRAMs, clock gates and clock or scan multiplexers stay as written.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]

read_sdc -read_dir /opt/signoff [file join [pwd] constraints func.sdc]

# MAPPING
# High effort also builds at medium effort and keeps the better netlist: 45,754 cells and 734,438 um2 against
# 47,287 cells and 744,464 um2 at medium, with the clock met either way.
synthesize -effort high -stages $out_dir/synth_stages
report_results
write_netlist -flat $out_dir/synth.v

# STATISTICS
set cell_count 0
set cell_area 0.0
set macro_area 0.0
set pad_count 0
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  set area [get_property [get_lib_cells */$master] area]
  if {[string match RM_IHPSG13_* $master]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_IOPad* $master]} {
    incr pad_count
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set stats [open $out_dir/synth.stats w]
puts $stats "cells $cell_count"
puts $stats "cell_area_um2 [format %.1f $cell_area]"
puts $stats "macro_area_um2 [format %.1f $macro_area]"
puts $stats "pads $pad_count"
close $stats
