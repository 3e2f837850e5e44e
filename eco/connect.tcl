source [file join [file dirname [info script]] .. flow setup.tcl]
set eco_dir $::env(ECO_DIR)

read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REGISTERS
# Registers keep their RTL names through synthesis and layout, with the cell type appended.
proc find_register {name} {
  set prefix "[string map {[ \\[ ] \\]} $name]\$"
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && [$inst findITerm Q] ne "NULL"} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "ECO: register $name matches [llength $found] instances" }
  return [lindex $found 0]
}

proc register_output {name} {
  set net [[[find_register $name] findITerm Q] getNet]
  if {$net eq "NULL"} { error "ECO: register $name drives no net" }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set signal(req) [register_output u_core.u_spi.read_req]
for {set bit 0} {$bit < 7} {incr bit} {
  set signal(a$bit) [register_output "u_core.u_spi.read_addr_hold\[$bit\]"]
}
for {set bit 0} {$bit < 8} {incr bit} {
  set signal(f$bit) [register_output "u_core.u_ret_port.u_ret_fifo.free\[$bit\]"]
}
for {set bit 0} {$bit < 2} {incr bit} {
  set signal(s$bit) [register_output "u_core.u_ret_port.u_ret_tx.state\[$bit\]"]
}

# The new term is ORed into the D input of read_data[7], whose old driver keeps its other loads.
set target [find_register "u_core.u_reg_file.read_data\[7\]"]
set target_d [$target findITerm D]
set signal(old_d) [$target_d getNet]
if {[llength [$signal(old_d) getITerms]] != 2} { error "ECO: [$signal(old_d) getName] has other loads than read_data\[7\]" }

# Anchor of each gate: the centre of the registers that it sits by.
proc anchor {names} {
  set x 0
  set y 0
  foreach name $names {
    lassign [centre [find_register $name]] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
}
set at(free) [anchor [lmap bit {0 1 2 3 4 5 6 7} { string cat "u_core.u_ret_port.u_ret_fifo.free\[$bit\]" }]]
set at(state) [anchor {u_core.u_ret_port.u_ret_tx.state[0] u_core.u_ret_port.u_ret_tx.state[1]}]
set at(addr) [anchor [concat u_core.u_spi.read_req [lmap bit {0 1 2 3 4 5 6} { string cat "u_core.u_spi.read_addr_hold\[$bit\]" }]]]
set at(target) [centre $target]
set at(join) [list [expr {([lindex $at(addr) 0] + [lindex $at(target) 0]) / 2}] \
  [expr {([lindex $at(addr) 1] + [lindex $at(target) 1]) / 2}]]

# SPARE CELLS
# A spare is free while every input sits on a net that a tie cell drives.
proc tie_net {net} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

set free_spares {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [[$inst getMaster] isFiller]} continue
  set inputs 0
  set tied 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    incr inputs
    if {![tie_net [$iterm getNet]]} { set tied 0 }
  }
  if {$inputs && $tied} { lappend free_spares $inst }
}
puts "ECO free_spares [llength $free_spares]"

# Each function may take more than one master: an AOI21 with A1 and A2 joined is a NOR2, and an OAI21 so
# joined a NAND2.
array set forms {
  INV   {{sg13g2_inv_1 {A} Y} {sg13g2_inv_2 {A} Y}}
  BUF   {{sg13g2_buf_1 {A} X}}
  NAND2 {{sg13g2_nand2_1 {A B} Y} {sg13g2_o21ai_1 {{A1 A2} B1} Y}}
  NOR2  {{sg13g2_nor2_1 {A B} Y} {sg13g2_a21oi_1 {{A1 A2} B1} Y}}
  AOI21 {{sg13g2_a21oi_1 {A1 A2 B1} Y}}
  OAI21 {{sg13g2_o21ai_1 {A1 A2 B1} Y}}
}

# PIN ACCESS
# The other nets keep their wires, so a spare pin under their Metal2 can't be reached. A pin counts as open
# where a point of the routing grid on it leaves room for a Via1 landing (0.2 x 0.29 um) at Metal2 spacing
# (0.21 um) from every Metal2 shape of another net. Its own net, a tie net, is routed again anyway.
set bin_size [expr {5 * $dbu}]
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set name [$net getName]
  $walker begin $wire
  while {[$walker next $shape]} {
    set boxes {}
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "Metal2"} {
          lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    } elseif {[[$shape getTechLayer] getName] eq "Metal2"} {
      set box [$shape getBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      for {set i [expr {$x1 / $bin_size}]} {$i <= $x2 / $bin_size} {incr i} {
        for {set j [expr {$y1 / $bin_size}]} {$j <= $y2 / $bin_size} {incr j} {
          lappend metal2($i,$j) [list $x1 $y1 $x2 $y2 $name]
        }
      }
    }
  }
}

proc pin_open {iterm} {
  set own [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
  set box [$iterm getBBox]
  set pitch_x 480
  set pitch_y 420
  for {set x [expr {int(ceil([$box xMin] / double($pitch_x))) * $pitch_x}]} {$x <= [$box xMax]} {incr x $pitch_x} {
    for {set y [expr {int(ceil([$box yMin] / double($pitch_y))) * $pitch_y}]} {$y <= [$box yMax]} {incr y $pitch_y} {
      set open 1
      set key "[expr {$x / $::bin_size}],[expr {$y / $::bin_size}]"
      if {[info exists ::metal2($key)]} {
        foreach other $::metal2($key) {
          lassign $other x1 y1 x2 y2 name
          if {$name ne $own && $x1 < $x + 310 && $x2 > $x - 310 && $y1 < $y + 355 && $y2 > $y - 355} {
            set open 0
            break
          }
        }
      }
      if {$open} { return 1 }
    }
  }
  return 0
}

proc spare_open {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && ![pin_open $iterm]} { return 0 }
  }
  return 1
}

set shut {}
foreach inst $free_spares {
  if {![spare_open $inst]} { lappend shut $inst }
}
set free_spares [lmap inst $free_spares { expr {$inst in $shut ? [continue] : $inst} }]
puts "ECO spares_shut_in [llength $shut] open [llength $free_spares]"

# A gate's inputs may go on in either order where the function allows, and a joined pair of pins counts twice
# against the driver's fanout limit of 8. The nearest spare that keeps every input net within it is taken.
set max_fanout 8
proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc take_spare {function point inputs} {
  lassign $point px py
  set orders [list $inputs]
  if {$function in {NAND2 NOR2}} { lappend orders [lreverse $inputs] }
  set candidates {}
  foreach inst $::free_spares {
    lassign [centre $inst] cx cy
    lappend candidates [list $inst [expr {abs($cx - $px) + abs($cy - $py)}]]
  }
  foreach candidate [lsort -integer -index 1 $candidates] {
    set inst [lindex $candidate 0]
    set master [[$inst getMaster] getName]
    foreach form $::forms($function) {
      if {[lindex $form 0] ne $master} continue
      foreach order $orders {
        set fits 1
        foreach group [lindex $form 1] input $order {
          if {[net_loads $::signal($input)] + [llength $group] > $::max_fanout} { set fits 0 }
        }
        if {!$fits} continue

        # Spares and their tie nets are kept from repair by dont_touch, which also bars the edit.
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
        }
        set ::free_spares [lsearch -all -inline -not -exact $::free_spares $inst]
        return [list $inst $form $order]
      }
    }
  }
  error "ECO: no free spare for $function on $inputs within the fanout limit"
}

# LOGIC
# full = free < 33 or the return port in reset, with free < 33 = ~f7 & ~f6 & ~(f5 & (f4 | f3 | f2 | f1 | f0))
# and in reset = state HOLD (s1 & ~s0). It reaches read_data[7] only on a direct read of 0x02, so a table read
# loads read_data as before.
set gates {
  {n01   NOR2  {f0 f1}         free}
  {n23   NOR2  {f2 f3}         free}
  {o03   NAND2 {n01 n23}       free}
  {nt    OAI21 {o03 f4 f5}     free}
  {n67   NOR2  {f6 f7}         free}
  {nlt   NAND2 {n67 nt}        free}
  {ns0   INV   {s0}            state}
  {ninr  NAND2 {s1 ns0}        state}
  {full  NAND2 {nlt ninr}      join}
  {p02   NOR2  {a0 a2}         addr}
  {p34   NOR2  {a3 a4}         addr}
  {p56   NOR2  {a5 a6}         addr}
  {r04   NAND2 {p02 p34}       addr}
  {p04   INV   {r04}           addr}
  {q     NAND2 {req a1}        addr}
  {r2    NAND2 {p56 full}      join}
  {h     NOR2  {q r2}          join}
  {nd    AOI21 {h p04 old_d}   target}
  {d     INV   {nd}            target}
}

set used {}
set new_nets {}
set tie_nets {}
foreach gate $gates {
  lassign $gate output function inputs place
  lassign [take_spare $function $at($place) $inputs] inst form inputs
  lassign $form master pins out_pin
  foreach group $pins input $inputs {
    foreach pin $group {
      set iterm [$inst findITerm $pin]
      lappend tie_nets [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect $signal($input)
    }
  }
  set net [odb::dbNet_create $block eco_status7_$output]
  [$inst findITerm $out_pin] connect $net
  set signal($output) $net
  lappend new_nets $net
  lappend used [list $inst $output $function]
}

$target_d disconnect
$target_d connect $signal(d)

# REPEATERS
# A 1x spare cannot drive a long net within the slew limit, so a net whose driver lies far from a load gets a
# spare buffer halfway.
set repeat_um 350
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "ECO: [$net getName] has no driver"
}
set repeated 0
foreach net $new_nets {
  set driver [driver_of $net]
  lassign [centre [$driver getInst]] dx dy
  set far {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lassign [centre [$iterm getInst]] lx ly
    if {abs($lx - $dx) + abs($ly - $dy) > $repeat_um * $dbu} { lappend far $iterm }
  }
  if {![llength $far]} continue
  set x 0
  set y 0
  foreach iterm $far {
    lassign [centre [$iterm getInst]] lx ly
    incr x $lx
    incr y $ly
  }
  set middle [list [expr {($dx + $x / [llength $far]) / 2}] [expr {($dy + $y / [llength $far]) / 2}]]
  set signal(repeat) $net
  lassign [take_spare BUF $middle repeat] inst form
  set name [$net getName]_repeat
  set repeat_net [odb::dbNet_create $block $name]
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $repeat_net
  }
  set input [$inst findITerm A]
  lappend tie_nets [[$input getNet] getName]
  $input disconnect
  $input connect $net
  [$inst findITerm X] connect $repeat_net
  lappend new_nets $repeat_net
  lappend used [list $inst $name BUF]
  incr repeated
}

# CHANGED NETS
# Every net with a pin that changed is routed again: the new nets, the registers' outputs that gained loads,
# the old D net and the tie nets that lost the spares' inputs.
set changed $tie_nets
foreach entry $used {
  foreach iterm [[lindex $entry 0] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend changed [$net getName] }
  }
}
set changed [lsort -unique $changed]

# Their old wires still reach the pins that moved, so they are taken off.
foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# REPORT
set out [open $eco_dir/spares_used.txt w]
foreach entry $used {
  lassign $entry inst output function
  lassign [centre $inst] cx cy
  set line [format "%s %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] $function \
    [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
  puts "ECO spare $line $output"
  puts $out $line
}
close $out
set out [open $eco_dir/changed_nets.txt w]
puts $out [join $changed \n]
close $out
puts "ECO spares_used [llength $used] repeaters $repeated changed_nets [llength $changed] free_spares_left [llength $free_spares]"

write_def $eco_dir/connected.def
