# CLOCK GATING CHECKS
# The setup and hold checks at the clock gates' enable pins, reported apart because they are timed against the
# gate's early clock.
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] -filter "name == GATE"]
if {![llength $gate_enables]} { error "no clock gate enable pin found" }
set gating {}
foreach delay {max min} {
  set path [lindex [find_timing_paths -path_delay $delay -to $gate_enables -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} { error "no $delay path to a clock gate enable" }
  lappend gating [get_property $path slack] [get_full_name [get_property $path endpoint]]
}
puts [format "GATING %s %s %s gates %d setup_ns %.3f hold_ns %.3f setup_end %s hold_end %s" $stage $mode $corner \
  [llength $gate_enables] {*}[lmap {slack end} $gating { set slack }] {*}[lmap {slack end} $gating { set end }]]
report_checks -path_delay max -to $gate_enables -format full_clock_expanded -digits 3
report_checks -path_delay min -to $gate_enables -format full_clock_expanded -digits 3
