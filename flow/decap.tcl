# DECAP
# Each gap in a row takes as many decap cells as fit, largest first. Gaps under the smallest decap stay for
# the fill cells after routing.
proc decap_fill_rows {masters} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set cells [lsort -integer -decreasing -index 1 [lmap name $masters {
    set master [$db findMaster $name]
    list $master [$master getWidth]
  }]]

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set box [$inst getBBox]
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
  }

  set count 0
  set area 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set site [[$row getSite] getWidth]
    set spans [expr {[info exists taken($y)] ? [lsort -integer -index 0 $taken($y)] : {}}]
    set x [$box xMin]
    foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
      lassign $span start end
      if {$end <= [$box xMin] || $start > [$box xMax]} continue
      set start [expr {min($start, [$box xMax])}]
      foreach entry $cells {
        lassign $entry master width
        while {$x + $width <= $start} {
          set decap [odb::dbInst_create $block $master "DECAP_$count"]
          $decap setOrient [$row getOrient]
          $decap setLocation $x $y
          $decap setPlacementStatus PLACED
          incr x $width
          incr count
          incr area $width
        }
      }
      set x [expr {max($x, $end)}]
    }
  }
  puts [format "DECAP cells %d" $count]
}
