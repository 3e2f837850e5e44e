# TIE CELLS
# Synthesis leaves one tie cell for each constant, wired to every pin that it holds: unreset flops' RESET_B, the
# SRAMs' unused and fixed inputs, and a few gate inputs. After the first placement each constant net is cut into
# groups of at most tie_fanout pins that lie close together, and each group gets one tie cell at its middle. The
# pins are gathered tile by tile over a square grid, in serpentine order within a tile, so that a group spans at
# most one tile. A tie's output diffusion ties the net to the substrate, so its net needs no antenna diode.
set tie_fanout 8
set tie_tile_um 80.0

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc tie_is_tie {inst} {
  return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

proc tie_split_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tile [expr {round($::tie_tile_um * $dbu)}]
  set old_ties {}
  foreach inst [$block getInsts] {
    if {[tie_is_tie $inst] && ![string match spare_* [$inst getName]]} { lappend old_ties $inst }
  }
  set made 0
  set pins 0
  foreach tie $old_ties {
    set master [$tie getMaster]
    set output [tie_output $tie]
    set net [$output getNet]
    if {$net eq "NULL"} { odb::dbInst_destroy $tie; continue }
    if {[llength [$net getBTerms]]} { error "ties: [$net getName] reaches a port" }
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      if {![$iterm isInputSignal]} { error "ties: [$net getName] has a pin that is no input" }
      set inst [$iterm getInst]
      lassign [$iterm getAvgXY] found x y
      if {!$found} { set box [$inst getBBox]; set x [$box xCenter]; set y [$box yCenter] }
      set tx [expr {$x / $tile}]
      set ty [expr {$y / $tile}]
      # Serpentine order: tiles row by row, alternate rows reversed; within a tile by x, then y.
      set key_x [expr {$ty % 2 ? -$tx : $tx}]
      lappend loads [list $ty $key_x $x $y $iterm]
    }
    set loads [lsort -integer -index 3 $loads]
    set loads [lsort -integer -index 2 $loads]
    set loads [lsort -integer -index 1 $loads]
    set loads [lsort -integer -index 0 $loads]
    foreach load $loads { [lindex $load 4] disconnect }
    set prefix [expr {[$master getName] eq "sg13g2_tiehi" ? "tie_hi" : "tie_lo"}]
    set group {}
    set last_tile ""
    foreach load [concat $loads [list {}]] {
      set this_tile [lrange $load 0 1]
      if {[llength $group] && ([llength $group] == $::tie_fanout || $this_tile ne $last_tile || $load eq {})} {
        set name "${prefix}_$made"
        set new_net [odb::dbNet_create $block "${name}_net"]
        set new_tie [odb::dbInst_create $block $master $name]
        [tie_output $new_tie] connect $new_net
        set sx 0
        set sy 0
        foreach member $group {
          [lindex $member 4] connect $new_net
          incr sx [lindex $member 2]
          incr sy [lindex $member 3]
        }
        set n [llength $group]
        $new_tie setLocation [expr {$sx / $n}] [expr {$sy / $n}]
        $new_tie setPlacementStatus PLACED
        incr made
        incr pins $n
        set group {}
      }
      if {$load eq {}} break
      lappend group $load
      set last_tile $this_tile
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  puts "TIES cells $made pins $pins replaced [llength $old_ties]"
}

# The ties stay as this step makes them: repair would otherwise give each SRAM pin a tie of its own again.
proc tie_hold {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match tie_* [$inst getName]]} continue
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[tie_output $inst] getNet] getName]]
  }
}
