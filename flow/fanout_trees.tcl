# FANOUT TREES
# A net with many loads gets a buffer tree from its placed loads before any repair sees it, so that repair does
# not string chains of buffers along it. The loads are split in halves along the wider side of their box until
# each part holds at most fanout_tree_max loads, each part gets a buffer at its middle, and the buffers are
# split again the same way, level by level, up to the net's driver. Each level gets its own drive, and repair
# later sizes the buffers and cuts long wires. Clock nets and tie nets are left out: the tree builder and the
# tie step serve them.
set fanout_tree_max 8
set fanout_tree_min_loads 24
set fanout_tree_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

proc fanout_tree_split {items} {
  if {[llength $items] <= $::fanout_tree_max} { return [list $items] }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set wide_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide_x ? 0 : 1}] $items]
  # The first half is a whole number of full groups, so that the groups stay full.
  set groups [expr {int(ceil(double([llength $items]) / $::fanout_tree_max))}]
  set cut [expr {$::fanout_tree_max * ($groups / 2)}]
  return [concat [fanout_tree_split [lrange $sorted 0 [expr {$cut - 1}]]] \
    [fanout_tree_split [lrange $sorted $cut end]]]
}

proc fanout_tree_build {net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set name [$net getName]
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { set box [[$iterm getInst] getBBox]; set x [$box xCenter]; set y [$box yCenter] }
    lappend items [list $x $y $iterm]
  }
  foreach item $items { [lindex $item 2] disconnect }
  set level 0
  set made 0
  while {[llength $items] > $::fanout_tree_max} {
    set master [$db findMaster [lindex $::fanout_tree_masters [expr {min($level, [llength $::fanout_tree_masters] - 1)}]]]
    set next {}
    foreach group [fanout_tree_split $items] {
      set id $::fanout_tree_count
      incr ::fanout_tree_count
      set buffer [odb::dbInst_create $block $master "fanout_tree$id"]
      set out_net [odb::dbNet_create $block "fanout_tree_net$id"]
      set sx 0
      set sy 0
      foreach member $group {
        [lindex $member 2] connect $out_net
        incr sx [lindex $member 0]
        incr sy [lindex $member 1]
      }
      set cx [expr {$sx / [llength $group]}]
      set cy [expr {$sy / [llength $group]}]
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $out_net }
        if {[$iterm isInputSignal]} { set input $iterm }
      }
      lappend next [list $cx $cy $input]
      incr made
    }
    set items $next
    incr level
  }
  foreach item $items { [lindex $item 2] connect $net }
  return [list $made $level]
}

proc fanout_tree_nets {} {
  set ::fanout_tree_count 0
  set block [ord::get_db_block]
  set chosen {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set loads 0
    set skip 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set skip 1 }
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] in {A_CLK B_CLK}} { set skip 1 }
      incr loads
    }
    if {!$skip && $loads >= $::fanout_tree_min_loads} { lappend chosen [list $net $loads] }
  }
  foreach entry $chosen {
    lassign $entry net loads
    lassign [fanout_tree_build $net] made levels
    puts "FANOUT_TREE [$net getName] loads $loads buffers $made levels $levels"
  }
  puts "FANOUT_TREE nets [llength $chosen] buffers $::fanout_tree_count"
}
