# SPARE GROUPS
# A group is a run of small gates with their inputs tied low, dropped on a square grid over the rows, so that
# a metal-only change finds one nearby. Flops stay out, because a spare flop has no clock and would be reported
# as an unclocked register.
set spare_masters {sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_buf_1 sg13g2_o21ai_1
  sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_mux2_1}
set spare_tie_fanout 8

# A grid point counts only with 20 um of its row to the east, where the group is laid out.
proc spare_row_at {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] - 20 * [$block getDbUnitsPerMicron] && $y >= [$box yMin] && $y < [$box yMax]} { return $row }
  }
  return NULL
}

proc spare_place_groups {share pitch_um} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {round($pitch_um * $dbu)}]
  set core [$block getCoreArea]

  set sites {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
      set row [spare_row_at $block $x $y]
      if {$row ne "NULL"} { lappend sites [list $x [[$row getBBox] yMin]] }
    }
  }
  if {![llength $sites]} { error "spares: no row under the grid" }

  set instances [llength [$block getInsts]]
  set needed [expr {int(ceil($share * $instances / (1.0 - $share)))}]
  set per_group [expr {int(ceil(double($needed) / [llength $sites]))}]

  set placed 0
  set group 0
  foreach site $sites {
    lassign $site x y
    set inputs {}
    set cells {}
    for {set k 0} {$k < $per_group} {incr k} {
      set master [$db findMaster [lindex $::spare_masters [expr {$k % [llength $::spare_masters]}]]]
      set inst [odb::dbInst_create $block $master "spare_${group}_$k"]
      $inst setLocation [expr {$x + $k * 2 * $dbu}] $y
      $inst setPlacementStatus PLACED
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
      }
    }
    set tie_count [expr {int(ceil(double([llength $inputs]) / $::spare_tie_fanout))}]
    for {set t 0} {$t < $tie_count} {incr t} {
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "spare_${group}_tie$t"]
      $tie setLocation [expr {$x - ($t + 1) * 2 * $dbu}] $y
      $tie setPlacementStatus PLACED
      set net [odb::dbNet_create $block "spare_${group}_low$t"]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $inputs [expr {$t * $::spare_tie_fanout}] [expr {($t + 1) * $::spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend cells $tie
      set_dont_touch [get_nets [$net getName]]
    }
    set_dont_touch [get_cells [lmap cell $cells { $cell getName }]]
    incr placed $per_group
    incr group
  }
  puts [format "SPARES groups %d cells %d instances_before %d share_pct %.2f" $group $placed $instances \
    [expr {100.0 * $placed / ($instances + $placed)}]]
}
