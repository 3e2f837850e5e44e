# Repair cells by the net that they serve. Each cell whose name the repair steps gave it (rebuffer, hold, fanout,
# load_slew, max_cap) is traced upstream through buffers and inverters to the first other driver, a register,
# gate, SRAM or port: the root. Each root net is then written with its repair cells by kind and master, and the
# pins that its tree ends on, grouped by master and pin name. Output: REPAIR_CSV, one line a root net.
source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/$::env(STAGE).odb

set repair_prefixes {rebuffer hold fanout load_slew max_cap remap split clone}
proc repair_kind {name} {
  foreach prefix $::repair_prefixes {
    if {[string match ${prefix}* $name]} { return $prefix }
  }
  return ""
}
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^sg13g2_(buf|inv|dlygate|dlyb|clkbuf|clkinv)} $master]
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
# Root net of a repeater: up through repeaters to a net whose driver is something else.
proc root_net {inst} {
  set seen 0
  set net [input_net $inst]
  while {$net ne "NULL" && $seen < 200} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_repeater $driver] || [repair_kind [$driver getName]] eq "" && ![is_repeater $driver]} break
    if {![is_repeater $driver]} break
    set up [input_net $driver]
    if {$up eq "NULL"} break
    set net $up
    incr seen
  }
  return $net
}
set block [ord::get_db_block]
array set cells {}
foreach inst [$block getInsts] {
  set kind [repair_kind [$inst getName]]
  if {$kind eq ""} continue
  set root [root_net $inst]
  if {$root eq "NULL"} continue
  set key [$root getName]
  lappend cells($key) [list $kind [[$inst getMaster] getName]]
}
# The pins that a root net's tree ends on: walk down through repeaters.
proc tree_sinks {net} {
  set sinks {}
  set todo [list $net]
  set guard 0
  while {[llength $todo] && $guard < 200000} {
    set todo [lassign $todo n]
    incr guard
    foreach iterm [$n getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
        }
      } else {
        lappend sinks "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$n getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend sinks "port" }
    }
  }
  return $sinks
}
set out [open $::env(REPAIR_CSV) w]
puts $out "root_net,root_driver,repair_cells,by_kind,by_master,sinks,sink_pins"
foreach key [lsort [array names cells]] {
  set net [$block findNet $key]
  set driver [net_driver $net]
  set driver_name [expr {$driver eq "NULL" ? "port" : "[[$driver getMaster] getName]"}]
  array unset kinds
  array unset masters
  foreach cell $cells($key) {
    lassign $cell kind master
    incr kinds($kind)
    incr masters($master)
  }
  array unset pins
  set sinks [tree_sinks $net]
  foreach sink $sinks { incr pins($sink) }
  set kind_text [join [lmap k [lsort [array names kinds]] { set _ "$k:$kinds($k)" }] " "]
  set master_text [join [lmap m [lsort [array names masters]] { set _ "$m:$masters($m)" }] " "]
  set pin_text [join [lmap p [lsort [array names pins]] { set _ "$p:$pins($p)" }] " "]
  puts $out "\"$key\",$driver_name,[llength $cells($key)],$kind_text,$master_text,[llength $sinks],$pin_text"
}
close $out
puts "REPAIR roots [array size cells]"
