source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. tools layout_options.tcl]
set build_dir $::env(BUILD_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
array set corner_suffix {
  slow {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
  typ {stdcell typ_1p20V_25C io typ_1p2V_3p3V_25C sram typ_1p20V_25C}
  fast {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
}
array set suffix $corner_suffix($corner)

# VIEWS
# Sign-off reads the flow platform's copy of a view where it has one, and the kit's otherwise. The two tech LEFs
# name their via rules apart, so the layout must be built from the same files.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
proc view_file {name kit_folder} {
  set platform_file $::platform_dir/[expr {[string match *.lef $name] ? "lef" : "lib"}]/$name
  if {[file exists $platform_file]} { return $platform_file }
  return $::kit/$kit_folder/$name
}

read_lef [view_file sg13g2_tech.lef sg13g2_stdcell/lef]
read_lef [view_file sg13g2_stdcell.lef sg13g2_stdcell/lef]
read_lef [view_file sg13g2_io.lef sg13g2_io/lef]
read_lef $platform_dir/lef/bondpad_70x70.lef
foreach macro $macro_masters {
  read_lef [view_file $macro.lef sg13g2_sram/lef]
}

read_liberty [view_file sg13g2_stdcell_$suffix(stdcell).lib sg13g2_stdcell/lib]
# The pads are timed with the kit's I/O Liberty, as sign-off times them. The platform's copy gives the pads another
# input load, and port paths then read up to 0.1 ns apart at the fast corner.
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$suffix(io).lib
# The SRAM views give the read data's max_capacitance as 6.4e-14 in a file in pF, a limit that no net meets, so
# repair would skip those nets. The flow reads a run-time copy that gives it as 0.064 pF.
proc sram_view {name} {
  set source [view_file $name sg13g2_sram/lib]
  set in [open $source]
  set text [read $in]
  close $in
  regsub -all {(max_capacitance\s*:\s*)"6\.4e-14"} $text {\1"0.064"} text
  set copy $::build_dir/views/$name
  file mkdir [file dirname $copy]
  set out [open $copy.[pid] w]
  puts -nonewline $out $text
  close $out
  file rename -force $copy.[pid] $copy
  return $copy
}
foreach macro $macro_masters {
  read_liberty [sram_view ${macro}_$suffix(sram).lib]
}

# Pads, clock gates and the bus holder are instantiated by hand only.
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_slgcp_1 sg13g2_lgcp_1}

# The endpoint of the worst path over every path group, printed beside the worst slack, so that a record does not
# take the first group's path in a report for the worst one.
proc worst_endpoint {delay} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return none }
  return [get_full_name [get_property [lindex $paths 0] endpoint]]
}
