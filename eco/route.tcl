source [file join [file dirname [info script]] .. flow setup.tcl]
set eco_dir $::env(ECO_DIR)

read_def $eco_dir/connected.def
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. flow wires.tcl]

set in [open $eco_dir/changed_nets.txt]
set changed [split [string trim [read $in]] \n]
close $in
foreach name $changed {
  if {[$block findNet $name] eq "NULL"} { error "ECO: changed net $name is not in the layout" }
}

# HELD WIRING
# The router moves wires of other nets, clock trunks included, whatever their wire type. In this scratch
# session every net that keeps its pins therefore becomes a special net with its own shapes as special
# wires, which the router leaves in place. Only the changed nets are routed, and their wires are spliced
# back into the patched layout.
set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact -sorted $changed [$net getName]] >= 0} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      # A special wire is written as a centre line, so a patch odd in both directions grows by 1 nm. The grown
      # copy lives in this session alone.
      set box [$shape getBox]
      set x2 [$box xMax]
      if {([$box getDX] % 2) && ([$box getDY] % 2)} { incr x2 }
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] $x2 [$box yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  incr held
}
puts "ECO held_nets $held held_shapes $shapes"

# ROUTE
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $eco_dir/groute_congestion.rpt
detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1
check_antennas -report_file $eco_dir/antenna.rpt

write_def $eco_dir/routed_scratch.def
