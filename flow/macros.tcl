# MACRO QUERIES
proc macro_matching {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "macros: [llength $found] macros match $pattern" }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# BANK PAIRS
# In a pair the buffer-0 SRAM (R0, pins on its lower edge) stands over the buffer-1 SRAM (MX, pins on its upper
# edge), so both face the pair channel. Banks 0 and 1 stand on the west, banks 2 and 3 on the east. The east
# column stops below the keep-out, and the west column is built to the same heights.
lassign [macro_size [macro_matching $block *bank0*buf0*]] bank_width bank_height
set gap $macro_edge_gap
set pair_channel [expr {($core_height - $keepout_side - 4 * $bank_height - 3 * $gap) / 2.0}]
set pair_channel [expr {floor($pair_channel / $row_height) * $row_height}]
set central_channel [expr {$core_width - 2 * $bank_width - 2 * $gap}]
puts [format "FLOORPLAN pair_channel_um %.2f central_channel_um %.2f" $pair_channel $central_channel]
if {$pair_channel < $pair_channel_min} {
  error [format "macros: pair channel %.1f um is below %.1f um, so the cells do not fit this floorplan" $pair_channel $pair_channel_min]
}

set west_x [expr {$core_low + $gap}]
set east_x [expr {$core_right - $gap - $bank_width}]
set lower_y [expr {$core_low + $gap}]
set upper_y [expr {$lower_y + 2 * $bank_height + $pair_channel + $gap}]
foreach {bank x y} [list 0 $west_x $lower_y 1 $west_x $upper_y 2 $east_x $lower_y 3 $east_x $upper_y] {
  set buffer1 [macro_matching $block *bank${bank}*buf1*]
  set buffer0 [macro_matching $block *bank${bank}*buf0*]
  place_macro -macro_name [$buffer1 getName] -location [list $x $y] -orientation MX -exact
  place_macro -macro_name [$buffer0 getName] -location [list $x [expr {$y + $bank_height + $pair_channel}]] -orientation R0 -exact
}

# NORTH STRIP
# The facet SRAM stands over the west column, next to the link pads. The return FIFO SRAM ends at the keep-out,
# above the upper east pair, near the return pads. Both face their pins south into the strip.
set facet [macro_matching $block *facet_ram*]
lassign [macro_size $facet] facet_width facet_height
place_macro -macro_name [$facet getName] -orientation R0 -exact \
  -location [list [expr {$west_x + ($bank_width - $facet_width) / 2}] [expr {$core_top - $gap - $facet_height}]]

set return_ram [macro_matching $block *ret_ram*]
lassign [macro_size $return_ram] return_width return_height
place_macro -macro_name [$return_ram getName] -orientation R0 -exact \
  -location [list [expr {$core_right - $keepout_side - $gap - $return_width}] [expr {$core_top - $gap - $return_height}]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
