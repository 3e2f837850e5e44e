# VIEWS
# As in the flow's own picture, only the LEFs and the DEF are read.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach {name kit_folder} {sg13g2_tech.lef sg13g2_stdcell sg13g2_stdcell.lef sg13g2_stdcell sg13g2_io.lef sg13g2_io
    bondpad_70x70.lef - RM_IHPSG13_1P_1024x64_c2_bm_bist.lef sg13g2_sram RM_IHPSG13_1P_256x16_c2_bm_bist.lef sg13g2_sram
    RM_IHPSG13_2P_256x32_c2_bm_bist.lef sg13g2_sram} {
  set file $platform_dir/lef/$name
  if {![file exists $file]} { set file $kit/$kit_folder/lef/$name }
  read_lef $file
}
set eco_dir $::env(ECO_DIR)
read_def $eco_dir/final.def

# PICTURE
# The nets that the ECO routed are drawn alone over the cells, without the tie nets of the spares it took.
# Focused nets are drawn only with the viewer open, so this runs in the viewer's mode without a screen.
set block [ord::get_db_block]
set in [open $eco_dir/changed_nets.txt]
foreach name [split [string trim [read $in]] \n] {
  if {![string match spare_*_low* $name]} { gui::focus_net [$block findNet $name] }
}
close $in

set xs {}
set ys {}
set dbu [$block getDbUnitsPerMicron]
foreach name [split [string trim [exec cut -d " " -f 1 $eco_dir/spares_used.txt]] \n] {
  set box [[$block findInst $name] getBBox]
  lappend xs [expr {[$box xMin] / double($dbu)}]
  lappend ys [expr {[$box yMin] / double($dbu)}]
}
set margin 60
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
save_image -area $area -width $::env(WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Clock false} -display_option [list "Instances/Physical/Fill cell" false] $::env(IMAGE)
exit
