source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [info script]]
set handoff_dir $build_dir/handoff
set grade_dir $handoff_dir/grade_$::env(GRADE)

read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow_dir/wires.tcl
read_spef $handoff_dir/spef/hummock_$corner.spef

# SOURCES AT THE SUPPLY PADS
# Each core supply pad feeds the grid where its net's top-layer ring passes closest to the pad, so one source is
# put there for every pad rather than over the whole top layer.
set block [ord::get_db_block]
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
set source_size 10.0
array set pad_master {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss}
array set core_volts {slow 1.08 typ 1.2 fast 1.32}
array set supply_volts [list VDD $core_volts($corner) VSS 0.0]
file mkdir $grade_dir/ir
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set shapes {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape getTechLayer] eq $top_layer && ![$shape isVia]} { lappend shapes $shape }
    }
  }
  set sources $grade_dir/ir/${name}_sources.txt
  set out [open $sources w]
  set pads 0
  foreach inst_term [$net getITerms] {
    set inst [$inst_term getInst]
    if {[[$inst getMaster] getName] ne $pad_master($name)} { continue }
    set pad [$inst getBBox]
    set pad_x [expr {([$pad xMin] + [$pad xMax]) / 2}]
    set pad_y [expr {([$pad yMin] + [$pad yMax]) / 2}]
    set best {}
    foreach shape $shapes {
      set x [expr {min(max($pad_x, [$shape xMin]), [$shape xMax])}]
      set y [expr {min(max($pad_y, [$shape yMin]), [$shape yMax])}]
      set distance [expr {hypot($x - $pad_x, $y - $pad_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
    }
    if {$best eq ""} { error "no $top_layer shape on $name" }
    set units [$block getDbUnitsPerMicron]
    puts $out [format "%.3f, %.3f, %.1f, %.3f" [expr {[lindex $best 1] / double($units)}] \
      [expr {[lindex $best 2] / double($units)}] $source_size $supply_volts($name)]
    incr pads
  }
  close $out
  if {$pads == 0} { error "no $pad_master($name) on $name" }
  puts "IR $name sources $pads"
  analyze_power_grid -net $name -vsrc $sources -voltage_file $grade_dir/ir/${name}_voltage.csv
}
