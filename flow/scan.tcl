# Scan flops that stand in for the plain flops, pin for pin.
array set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc scan_twin {master_name} {
  if {[info exists ::scan_twins($master_name)]} { return $::scan_twins($master_name) }
  return ""
}

proc pad_net {block port_name pad_pin} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} { error "scan: no port $port_name" }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad]} { return [[$inst findITerm $pad_pin] getNet] }
  }
  error "scan: port $port_name reaches no pad"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# SWAP
# Every plain flop becomes its scan twin in place, and its scan enable joins scan_en at the pad.
proc scan_swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [pad_net $block scan_en p2c]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set links {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend links [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $links { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
  }
  puts "SCAN swapped $swapped flops"
}

# CLOCK TREES
# A flop's tree is the clock source that its clock pin reaches through buffers, inverters and clock gates:
# a test clock multiplexer or a pad.
proc scan_clock_tree {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return [$net getName] }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isPad]} { return [$inst getName] }
    set inputs [lmap input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      set input
    }]
    set clock_input [$inst findITerm CLK]
    if {$clock_input ne "NULL"} {
      set net [$clock_input getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_y {block port_name} {
  set bterm [$block findBTerm $port_name]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} { return [lindex [inst_center [$iterm getInst]] 1] }
  }
}

# STITCH
# Flops are dealt into bands by height, one band for each chain, and stitched west to east within each clock tree
# of the band. A lockup latch, open while the launching clock is low, goes where a chain changes tree. Neither a
# chain nor a tree's stretch of it ends on the first stage of a synchronizer, whose only load must be its
# second stage.
proc scan_stitch_chains {chain_count report_file} {
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    lassign [inst_center $inst] x y
    lappend flops [list $inst $x $y [scan_clock_tree [$inst findITerm CLK]]]
  }
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]

  set chain_heights {}
  for {set k 0} {$k < $chain_count} {incr k} {
    lappend chain_heights [list $k [expr {([port_y $block "link_a_data\[$k\]"] + [port_y $block "ret_data\[$k\]"]) / 2.0}]]
  }
  set chain_order [lsort -real -index 1 $chain_heights]

  set report [open $report_file w]
  set start 0
  for {set band 0} {$band < $chain_count} {incr band} {
    set length [expr {$total / $chain_count + ($band < $total % $chain_count ? 1 : 0)}]
    set members [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set chain [lindex $chain_order $band 0]

    set trees [lsort -unique [lmap member $members { lindex $member 3 }]]
    set ordered {}
    foreach tree $trees {
      set group [lsort -integer -index 1 [lsearch -all -inline -exact -index 3 $members $tree]]
      set last [expr {[llength $group] - 1}]
      while {$last > 0 && [synchronizer_first_stage [lindex $group $last 0]]} { incr last -1 }
      lappend ordered {*}[lreplace $group $last $last] [lindex $group $last]
    }

    set net [pad_net $block "link_a_data\[$chain\]" p2c]
    set previous ""
    set lockups 0
    foreach member $ordered {
      lassign $member inst x y tree
      if {$previous ne "" && [lindex $previous 3] ne $tree} {
        set net [scan_lockup $block $net [lindex $previous 0] $chain $lockups]
        incr lockups
      }
      [$inst findITerm SCD] connect $net
      set net [scan_output_net $block $inst]
      set previous $member
    }

    set out_net [pad_net $block "ret_data\[$chain\]" c2p]
    set mux [[net_driver $out_net] getInst]
    set tied [scan_tied_input $mux]
    if {$tied eq "NULL"} { error "scan: the output multiplexer [$mux getName] of chain $chain has no tied input" }
    set tie_net [$tied getNet]
    $tied disconnect
    $tied connect $net
    scan_drop_unused_tie $tie_net

    puts $report [format "chain %d length %d lockups %d first %s last %s" $chain [llength $ordered] $lockups \
      [[lindex $ordered 0 0] getName] [[lindex $ordered end 0] getName]]
  }
  close $report
  puts "SCAN stitched $total flops into $chain_count chains"
}

proc scan_output_net {block inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return [$q getNet]
}

proc scan_lockup {block data_net launch chain index} {
  set db [ord::get_db]
  set name "scan_lockup_${chain}_$index"
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${name}_tie"]
  lassign [inst_center $launch] x y
  foreach cell [list $latch $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  set reset_net [odb::dbNet_create $block "${name}_reset_b"]
  [$tie findITerm L_HI] connect $reset_net
  [$latch findITerm RESET_B] connect $reset_net
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
  set out_net [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $out_net
  return $out_net
}

# The tied input may sit behind buffers or inverters that repair put after a shared tie cell.
proc scan_tied_input {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [net_driver [$iterm getNet]]
    while {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { return $iterm }
  }
  return NULL
}

proc scan_drop_unused_tie {net} {
  while {[llength [$net getITerms]] <= 1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$next eq "NULL"} return
    set net $next
  }
}

# A first stage is a flop whose data comes straight from a flop of another clock tree, or a reset
# synchronizer's flop whose data is tied.
proc synchronizer_first_stage {inst} {
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} { return 0 }
  set driver [net_driver $data]
  if {$driver eq "NULL"} { return 0 }
  set source [$driver getInst]
  if {[string match sg13g2_tie* [[$source getMaster] getName]]} { return 1 }
  if {[$source findITerm CLK] eq "NULL"} { return 0 }
  expr {[scan_clock_tree [$source findITerm CLK]] ne [scan_clock_tree [$inst findITerm CLK]]}
}
